# CLOCK TREE, ROUTING, ECO, FILL AND VIEWS
BACKEND_THREADS ?= 4
BACKEND_PNR ?= REPAIR_DESIGN_OPTIONS=-case_ports laypnr -threads $(BACKEND_THREADS) -no_splash -exit
BACKEND_LOG_CHECK ?= python3 tools/hooks/check_layout_log.py

# The tree builder spends skew on timing unless it is bounded (ps).
BACKEND_CTS_OPTIONS ?= -max_skew 40

# The ECO's timing repair moves no start cell and leaves the clock tree alone.
BACKEND_ECO_OPTIONS ?= -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_buffer_removal

# GDS MERGE AND PICTURE
BACKEND_GDS ?= klayout -zz
