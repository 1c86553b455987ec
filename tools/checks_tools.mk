CHECK_THREADS ?= 4

# check_timing SCRIPT,LOG,NAME=VALUE ...
# The timer reads the layout database; OpenROAD takes the DEF instead.
check_timing = tools/hooks/run_check_timing.sh $(1) $(2) $(CHECK_THREADS) $(3)

# check_simulation TOP,FILE_LIST,LOG[,+PLUSARGS]
check_simulation = tools/hooks/run_check_simulation.sh $(1) $(2) $(3) $(CHECK_THREADS) $(4)
