FLOW_THREADS ?= 4

TOOL_VERSIONS = $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null | head -1; eqcheck --version 2>/dev/null)

# synthesize OUT_DIR,FILE_LIST[,FIR_TAPS]
synthesize = FLOW_THREADS=$(FLOW_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }

# synthesis_summary LOG
# The lines where synthesis reports the clock it reached and, for a build like a recorded one,
# the operators it followed.
synthesis_summary = grep -h "FLOW-040\|FLOW-063" $(1) | cut -c1-160

# run_layout SCRIPT,LOG
# repair_design leaves ports under case analysis (scan_en) unbuffered without -case_ports.
run_layout = FLOW_BUILD=$(FLOW_BUILD) REPAIR_DESIGN_OPTIONS=-case_ports laypnr -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }; python3 tools/hooks/check_layout_log.py $(2)

# prove_equal NETLIST,FILE_LIST,FOLDER[,REGISTER_MAP]
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
prove_equal = tools/hooks/prove_equal.sh $(1) $(2) $(3) $(FLOW_THREADS) $(4)

# Fails when a tool that the flow runs is not installed.
tools-present:
	@for tool in gatesyn laypnr eqcheck; do command -v $$tool >/dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done

# synthesize_like OUT_DIR,FILE_LIST[,RECORD_DIR]
# Without RECORD_DIR the run repeats a synthesis and records its choices; with it, the run builds
# a changed RTL like the recorded one (functional ECO).
synthesize_like = FLOW_THREADS=$(FLOW_THREADS) gatesyn tools/synth_eco.tcl $(1) $(2) $(3) > $(1).log 2>&1 \
	|| { tail -20 $(1).log; exit 1; }

# compare_netlists OLD,NEW,FOLDER
# Lists in FOLDER/different.txt the register inputs whose logic differs, proving the rest equal.
compare_netlists = python3 tools/hooks/eco_compare.py $(1) $(2) $(FLOW_HOME)/platforms/asap7/lef $(3) $(FLOW_THREADS)
