DESIGN_NAME := sps
DESIGN_TOP := sps_top
BUILD_DIR := build/$(DESIGN_NAME)
RTL_LIST ?= rtl/files.f
SDC_FILE := constraints/sps.sdc
THREADS ?= 8
WIDTH_COUNT ?= 4

include tools/tools.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Macro views come from the kit's SRAM folder. The flow platform's copies of the single-port
# Liberty files give the outputs' capacitance limit in the wrong unit (6.4e-14 pF for 64 fF).
macro_view = $(firstword $(wildcard $(SRAM_DIR)/$(1) $(PLATFORM_DIR)/$(1)))

TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach m,$(MACROS),$(call macro_view,lef/$(m).lef))
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(MACROS),$(call macro_view,lib/$(m)_slow_1p08V_125C.lib))
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(MACROS),$(call macro_view,lib/$(m)_fast_1p32V_m55C.lib))
RC_FILE := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Bus keepers, probe and tristate cells, latches and scan flops are never mapped. The plain
# clock gate is left out, and the one with a test enable enters only through its wrapper.
# Scan flops come in at the floorplan, and delay cells only with hold repair.
DONT_USE_CELLS := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 \
	sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp \
	sg13g2_fill_* sg13g2_decap_*
PNR_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 \
	sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
	sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# FLOORPLAN AND PLACEMENT SETTINGS
CORE_UTILIZATION := 66
CORE_MARGIN := 40
# Routed standard cells of the closing run (sign-off of v1.2, runs/gated-banks.rst), which
# size the core with the SRAMs at CORE_UTILIZATION.
ROUTED_CELL_AREA := 2353014
PIN_SPACING := 1.9
MACRO_HALO := 10
# Channels of the ROW, CT and FIFO pairs, from the wires that each carries (specification,
# Floorplan).
MACRO_CHANNEL := 64
TABLE_CHANNEL := 90
FIFO_CHANNEL := 80
CLUSTER_STRIP := 630
SOUTH_PIN_STRETCH := 263
OUTPUT_REGISTER_WIDTH := 300
OUTPUT_REGISTER_HEIGHT := 200
# The S/N divider's output buffer, 158 flops, at about half density.
DIVIDER_OUTPUT_WIDTH := 200
DIVIDER_OUTPUT_HEIGHT := 100
STUB_STRIP := 50
# East of the output register the strip runs on to the east edge, deeper, and holds the
# candidate pins: 130 pins on Metal3 and Metal5 by turns, each layer at two tracks.
STUB_STRIP_EAST := 60
CAND_PORT_BUFFER := sg13g2_buf_16
CAND_INPUT_BUFFER := sg13g2_buf_4
CHANNEL_MOUTH := 70
PLACE_DENSITY := 0.60
CAPTURE_BAND := 30
FANOUT_TREE_BUFFER := sg13g2_buf_8
FANOUT_LEAF_BUFFER := sg13g2_buf_2
ROUTABILITY_MAX_DENSITY := 0.9
ROUTABILITY_TARGET := 0.7
SETUP_MARGIN := 0.0

# CLOCK TREE AND ROUTING SETTINGS
CTS_CLUSTER_SIZE := 8
# With the register banks' clock gates the tree came out with 0.35 ns of skew after routing at
# a limit of 0.15 ns; at 0.10 ns it came out with 0.25 ns, against 0.31 ns in v1.1.
CLOCK_SKEW_LIMIT := 0.10
# The repairs after the tree and on global routes keep 0.4 and 0.2 ns: on the RTL of v1.1 the
# detailed routes read up to 1.7 ns below the global routes on the clusterer's paths, and
# with 0.2 and 0.0 ns the routed repair could not close them (runs/area-congestion.rst).
CTS_SETUP_MARGIN := 0.4
DESIGN_MARGIN := 20
SRAM_PIN_BUFFER := sg13g2_buf_4
SRAM_PIN_OFFSET := 15
HOLD_MARGIN := 0.1
ROUTE_ITERATIONS := 64
GROUTE_SETUP_MARGIN := 0.2

# FINAL REPAIR SETTINGS
# The repair extracts nominal wires, so it is told of the slow corner's 12% of extra wire
# capacitance, and aims at 0.15 ns of setup slack. At 0.1 ns, the margin by which sign-off
# may read below the stage report, the first layouts of release 1.3 left the clusterer's
# unit clock gate at +0.115 ns, under v1.2's sign-off slack of +0.174 ns (runs/outline-66.rst).
# Hold on extracted wires read within 1 ps of sign-off in v1.0's closing run, so the routed
# hold repair keeps only the 0.05 ns for the SRAMs' hold times.
FINAL_CAP_SHARE := 0.012
FINAL_SETUP_MARGIN := 0.15
FINAL_HOLD_MARGIN := 0.05

export WIDTH_COUNT DESIGN_NAME DESIGN_TOP BUILD_DIR RTL_LIST SDC_FILE THREADS SDC_HELPER_DIR SYNTH_EFFORT
export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS RC_FILE RCX_RULES DONT_USE_CELLS PNR_DONT_USE
export CORE_UTILIZATION CORE_MARGIN PIN_SPACING MACRO_HALO ROUTED_CELL_AREA MACRO_CHANNEL TABLE_CHANNEL FIFO_CHANNEL SOUTH_PIN_STRETCH CLUSTER_STRIP OUTPUT_REGISTER_WIDTH OUTPUT_REGISTER_HEIGHT DIVIDER_OUTPUT_WIDTH DIVIDER_OUTPUT_HEIGHT STUB_STRIP STUB_STRIP_EAST CAND_PORT_BUFFER CAND_INPUT_BUFFER CHANNEL_MOUTH PLACE_DENSITY CAPTURE_BAND FANOUT_TREE_BUFFER FANOUT_LEAF_BUFFER ROUTABILITY_MAX_DENSITY ROUTABILITY_TARGET SETUP_MARGIN
export CTS_CLUSTER_SIZE CLOCK_SKEW_LIMIT DESIGN_MARGIN CTS_SETUP_MARGIN SRAM_PIN_BUFFER SRAM_PIN_OFFSET HOLD_MARGIN CTS_TOOL_ARGS ROUTE_ITERATIONS
export GROUTE_SETUP_MARGIN FINAL_CAP_SHARE FINAL_SETUP_MARGIN FINAL_HOLD_MARGIN ROUTE_REPAIR_HOOK
export SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
export SYNTH_STAT := $(BUILD_DIR)/1_synth.stat
export SYNTH_STAGES := $(BUILD_DIR)/1_synth_stages
export FLOORPLAN_DB := $(BUILD_DIR)/2_floorplan.odb
export FLOORPLAN_DEF := $(BUILD_DIR)/2_floorplan.def
export FLOORPLAN_SETTINGS := $(BUILD_DIR)/2_floorplan.settings.tcl
export PLACE_DB := $(BUILD_DIR)/3_place.odb
export PLACE_DEF := $(BUILD_DIR)/3_place.def
export PLACE_NETLIST := $(BUILD_DIR)/3_place.v
export GROUTE_DB := $(BUILD_DIR)/4_groute.odb
export GROUTE_GUIDES := $(BUILD_DIR)/4_groute.guide
export CTS_DB := $(BUILD_DIR)/5_cts.odb
export CTS_DEF := $(BUILD_DIR)/5_cts.def
export ROUTE_GUIDES := $(BUILD_DIR)/6_route.guide
export ROUTE_DB := $(BUILD_DIR)/6_route.odb
export ROUTE_DEF := $(BUILD_DIR)/6_route.def
export ROUTE_SPEF := $(BUILD_DIR)/6_route.spef
export FINAL_DB := $(BUILD_DIR)/7_final.odb
export FINAL_DEF := $(BUILD_DIR)/7_final.def
export FINAL_NETLIST := $(BUILD_DIR)/7_final.v
export FINAL_SPEF := $(BUILD_DIR)/7_final.spef
FINAL_GDS := $(BUILD_DIR)/7_final.gds
export REPORT_DIR := $(BUILD_DIR)/reports
EQUIV_DIR := $(BUILD_DIR)/equiv
PLACE_FIGURES := $(foreach mode,func shift,$(REPORT_DIR)/3_place_$(mode).figures)
CTS_FIGURES := $(foreach mode,func shift,$(REPORT_DIR)/5_cts_$(mode).figures)
ROUTE_FIGURES := $(foreach mode,func shift,$(REPORT_DIR)/6_route_$(mode).figures)
FINAL_FIGURES := $(foreach mode,func shift,$(REPORT_DIR)/7_final_$(mode).figures)

# CONTENT STAMPS
# Each stage depends on a stamp that holds the checksums of its inputs and settings. The stamp
# is rewritten only when that content changes, so make reruns a stage on a real change alone.
STAMP_DIR := $(BUILD_DIR)/stamps
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^+/d' $(RTL_LIST) 2>/dev/null)

SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
SYNTH_VALUES = $(SYNTH_CMD) $(WIDTH_COUNT) $(DESIGN_TOP) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(THREADS)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LEFS) $(RC_FILE)
FLOORPLAN_VALUES = $(PNR_CMD) $(PNR_DONT_USE) $(CORE_UTILIZATION) $(CORE_MARGIN) $(ROUTED_CELL_AREA) $(PIN_SPACING) $(MACRO_HALO) $(MACRO_CHANNEL) $(TABLE_CHANNEL) $(FIFO_CHANNEL) $(SOUTH_PIN_STRETCH) $(CLUSTER_STRIP) $(OUTPUT_REGISTER_WIDTH) $(OUTPUT_REGISTER_HEIGHT) $(DIVIDER_OUTPUT_WIDTH) $(DIVIDER_OUTPUT_HEIGHT) $(STUB_STRIP) $(STUB_STRIP_EAST) $(CHANNEL_MOUTH)
PLACE_INPUTS = $(FLOORPLAN_DB) $(SDC_FILE) flow/setup.tcl flow/place.tcl flow/layers.tcl flow/stitch.tcl flow/tie_pins.tcl flow/capture.tcl flow/fanout_tree.tcl
PLACE_VALUES = $(PNR_CMD) $(PNR_DONT_USE) $(CAND_PORT_BUFFER) $(CAND_INPUT_BUFFER) $(PLACE_DENSITY) $(CAPTURE_BAND) $(FANOUT_TREE_BUFFER) $(FANOUT_LEAF_BUFFER) $(ROUTABILITY_MAX_DENSITY) $(ROUTABILITY_TARGET) $(SETUP_MARGIN)
GROUTE_INPUTS = $(PLACE_DB) $(SDC_FILE) flow/setup.tcl flow/groute.tcl flow/layers.tcl
GROUTE_VALUES = $(PNR_CMD) $(PNR_DONT_USE)
CTS_INPUTS = $(PLACE_DB) $(SDC_FILE) flow/setup.tcl flow/cts.tcl flow/sram_pins.tcl
CTS_VALUES = $(PNR_CMD) $(CTS_TOOL_ARGS) $(PNR_DONT_USE) $(CTS_CLUSTER_SIZE) $(CLOCK_SKEW_LIMIT) $(DESIGN_MARGIN) $(CTS_SETUP_MARGIN) $(SRAM_PIN_BUFFER) $(SRAM_PIN_OFFSET) $(HOLD_MARGIN)
ROUTE_INPUTS = $(CTS_DB) $(SDC_FILE) flow/setup.tcl flow/route.tcl flow/layers.tcl $(RCX_RULES)
ROUTE_VALUES = $(PNR_CMD) $(PNR_DONT_USE) $(ROUTE_ITERATIONS) $(DESIGN_MARGIN) $(GROUTE_SETUP_MARGIN) $(HOLD_MARGIN)
FINAL_INPUTS = $(ROUTE_DB) $(SDC_FILE) flow/setup.tcl flow/final.tcl $(ROUTE_REPAIR_HOOK) $(RCX_RULES)
FINAL_VALUES = $(PNR_CMD) $(PNR_DONT_USE) $(ROUTE_ITERATIONS) $(DESIGN_MARGIN) $(FINAL_CAP_SHARE) $(FINAL_SETUP_MARGIN) $(FINAL_HOLD_MARGIN)

define write_stamp
	@mkdir -p $(STAMP_DIR)
	@{ md5sum $(1); echo "$(2)" | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

MAKEFLAGS += --no-builtin-rules
.SUFFIXES:

.PHONY: all synth floorplan place groute cts route final gds pictures final-picture floorplan-picture equiv early check-layout check-layout-selftest flow-check clean versions FORCE
all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB) $(PLACE_FIGURES)
groute: $(GROUTE_DB) $(REPORT_DIR)/4_groute_congestion.png
cts: $(CTS_DB) $(CTS_FIGURES)
route: $(ROUTE_DB) $(ROUTE_FIGURES)
final: $(FINAL_DB) $(FINAL_FIGURES)
gds: $(FINAL_GDS)

$(STAMP_DIR)/synth.md5: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(SYNTH_VALUES))
$(STAMP_DIR)/floorplan.md5: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VALUES))
$(STAMP_DIR)/place.md5: $(FLOORPLAN_DB) FORCE
	$(call write_stamp,$(PLACE_INPUTS),$(PLACE_VALUES))
$(STAMP_DIR)/groute.md5: $(PLACE_DB) FORCE
	$(call write_stamp,$(GROUTE_INPUTS),$(GROUTE_VALUES))
$(STAMP_DIR)/cts.md5: $(PLACE_DB) FORCE
	$(call write_stamp,$(CTS_INPUTS),$(CTS_VALUES))
$(STAMP_DIR)/route.md5: $(CTS_DB) FORCE
	$(call write_stamp,$(ROUTE_INPUTS),$(ROUTE_VALUES))
$(STAMP_DIR)/final.md5: $(ROUTE_DB) FORCE
	$(call write_stamp,$(FINAL_INPUTS),$(FINAL_VALUES))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.md5
	@mkdir -p $(BUILD_DIR) $(REPORT_DIR)
	$(SYNTH_CMD) > $(BUILD_DIR)/1_synth.log 2>&1 || { tail -30 $(BUILD_DIR)/1_synth.log; exit 1; }
	@tail -5 $(BUILD_DIR)/1_synth.log

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.md5
	$(PNR_CMD) flow/floorplan.tcl > $(BUILD_DIR)/2_floorplan.log 2>&1 || { tail -30 $(BUILD_DIR)/2_floorplan.log; exit 1; }
	@grep -h '^FLOORPLAN' $(BUILD_DIR)/2_floorplan.log || true

$(PLACE_DB): $(STAMP_DIR)/place.md5
	$(PNR_CMD) flow/place.tcl > $(BUILD_DIR)/3_place.log 2>&1 || { tail -30 $(BUILD_DIR)/3_place.log; exit 1; }
	@grep -h '^PLACE' $(BUILD_DIR)/3_place.log || true

$(GROUTE_DB): $(STAMP_DIR)/groute.md5
	$(PNR_CMD) flow/groute.tcl > $(BUILD_DIR)/4_groute.log 2>&1 || { tail -30 $(BUILD_DIR)/4_groute.log; exit 1; }
	$(call GROUTE_OVERFLOW,$(BUILD_DIR)/4_groute.log) > $(REPORT_DIR)/4_groute_overflow.rpt
	@sed -n '/^Total /,$$p' $(REPORT_DIR)/4_groute_overflow.rpt

$(CTS_DB): $(STAMP_DIR)/cts.md5
	$(PNR_CMD) flow/cts.tcl > $(BUILD_DIR)/5_cts.log 2>&1 || { tail -30 $(BUILD_DIR)/5_cts.log; exit 1; }
	@grep -h '^CTS' $(BUILD_DIR)/5_cts.log || true

# Global routing must leave every gcell edge a free track before detailed routing starts.
# The overflow figures are cut from the log in either case.
$(ROUTE_DB): $(STAMP_DIR)/route.md5
	$(PNR_CMD) flow/route.tcl > $(BUILD_DIR)/6_route.log 2>&1; status=$$?; \
	$(call GROUTE_OVERFLOW,$(BUILD_DIR)/6_route.log) > $(REPORT_DIR)/6_groute_overflow.rpt; \
	sed -n '/^Total /,$$p' $(REPORT_DIR)/6_groute_overflow.rpt; \
	if [ $$status -ne 0 ]; then tail -30 $(BUILD_DIR)/6_route.log; exit 1; fi
	@grep -h '^ROUTE' $(BUILD_DIR)/6_route.log || true

$(FINAL_DB): $(STAMP_DIR)/final.md5
	$(PNR_CMD) flow/final.tcl > $(BUILD_DIR)/7_final.log 2>&1 || { tail -30 $(BUILD_DIR)/7_final.log; exit 1; }
	@grep -h '^FINAL' $(BUILD_DIR)/7_final.log
$(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_SPEF): $(FINAL_DB) ;
$(BUILD_DIR)/3_place.log: $(PLACE_DB) ;

# GDS
# The routed DEF is streamed with the kit's layer map, and the cells and SRAMs take their
# layouts from the kit's GDS files.
STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
GDS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
PYTHON_EXE ?= python3

$(FINAL_GDS): $(FINAL_DB) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --top $(DESIGN_TOP) --map $(GDS_MAP) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(STDCELL_GDS) $(MACRO_GDS),--gds $(gds)) --out $@ > $(BUILD_DIR)/7_gds.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/7_gds.log; exit 1; }
	@grep -h '^GDS' $(BUILD_DIR)/7_gds.log

# PLACEMENT REPORTS
# Each sign-off mode is timed in a session of its own, from the placed database.
$(REPORT_DIR)/3_place_%.figures: $(PLACE_DB) $(SDC_FILE) flow/report_place.tcl
	SIGNOFF_MODE=$* $(PNR_CMD) flow/report_place.tcl > $(BUILD_DIR)/3_place_$*.log 2>&1 || { tail -30 $(BUILD_DIR)/3_place_$*.log; exit 1; }
	@grep -h '^REPORT' $(BUILD_DIR)/3_place_$*.log

# CLOCK TREE AND ROUTING REPORTS
# Both corners are timed with the tree propagated, from placement estimates after the tree
# and from extracted wires after routing.
$(REPORT_DIR)/5_cts_%.figures: $(CTS_DB) $(SDC_FILE) flow/setup.tcl flow/report_stage.tcl
	SIGNOFF_MODE=$* STAGE=5_cts STAGE_DB=$(CTS_DB) $(PNR_CMD) flow/report_stage.tcl > $(BUILD_DIR)/5_cts_$*.log 2>&1 \
		|| { tail -30 $(BUILD_DIR)/5_cts_$*.log; exit 1; }
	@grep -h '^REPORT' $(BUILD_DIR)/5_cts_$*.log

$(REPORT_DIR)/6_route_%.figures: $(ROUTE_DB) $(SDC_FILE) flow/setup.tcl flow/report_stage.tcl
	SIGNOFF_MODE=$* STAGE=6_route STAGE_DB=$(ROUTE_DB) STAGE_SPEF=$(ROUTE_SPEF) $(PNR_CMD) flow/report_stage.tcl \
		> $(BUILD_DIR)/6_route_$*.log 2>&1 || { tail -30 $(BUILD_DIR)/6_route_$*.log; exit 1; }
	@grep -h '^REPORT' $(BUILD_DIR)/6_route_$*.log

$(REPORT_DIR)/7_final_%.figures: $(FINAL_DB) $(SDC_FILE) flow/setup.tcl flow/report_stage.tcl
	SIGNOFF_MODE=$* STAGE=7_final STAGE_DB=$(FINAL_DB) STAGE_SPEF=$(FINAL_SPEF) $(PNR_CMD) flow/report_stage.tcl \
		> $(BUILD_DIR)/7_final_$*.log 2>&1 || { tail -30 $(BUILD_DIR)/7_final_$*.log; exit 1; }
	@grep -h '^REPORT' $(BUILD_DIR)/7_final_$*.log

# PICTURES
pictures: $(PLACE_DB)
	PICTURE_DEF=$(PLACE_DEF) PICTURE_DIR=$(REPORT_DIR) $(VIEW_CMD) flow/picture.tcl > $(BUILD_DIR)/pictures.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/pictures.log; exit 1; }
	@grep -h '^PICTURE' $(BUILD_DIR)/pictures.log

final-picture: $(FINAL_DB)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_DIR=$(REPORT_DIR) $(VIEW_CMD) flow/picture_final.tcl > $(BUILD_DIR)/picture_final.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/picture_final.log; exit 1; }
	@grep -h '^PICTURE' $(BUILD_DIR)/picture_final.log

# Floorplan with the cells coloured by unit, for the README
floorplan-picture: $(PLACE_DB)
	python3 scripts/floorplan_picture.py --def $(PLACE_DEF) $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
		--out $(REPORT_DIR)/floorplan.png

# The router's crowded gcells are drawn over the macros, from its congestion report.
$(REPORT_DIR)/4_groute_congestion.png: $(GROUTE_DB) scripts/congestion_picture.py
	python3 scripts/congestion_picture.py --def $(PLACE_DEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
		--report $(REPORT_DIR)/4_groute_congestion.rpt --out $@

# CHECKS
# The early sign-off run takes the routed DEF, with the scan chains stitched.
early: $(FINAL_DEF)
	signoff run signoff/$(DESIGN_NAME).toml --early $(FINAL_DEF) --out build/signoff_early

CHECK_LAYOUT = python3 scripts/check_layout.py --settings $(FLOORPLAN_SETTINGS) \
	--cell-area $$(awk '$$1 == "cell_area_um2" { print $$2 }' $(REPORT_DIR)/3_place_func.figures)

check-layout: $(PLACE_FIGURES)
	$(CHECK_LAYOUT) $(PLACE_DEF)

# Five broken copies of the placed DEF, with STATS turned upside down, with cand_valid
# moved to the west edge, with the output register's valid flop moved to the south-west,
# with a label map cell moved into the stub strip east of the register and with one moved
# over FIFO0, under that strip, must each fail the layout check on a point that the placed
# DEF itself passes.
SELFTEST_DIR := $(BUILD_DIR)/selftest
check-layout-selftest: $(PLACE_FIGURES)
	@mkdir -p $(SELFTEST_DIR)
	sed -E 's/^( *- u_dsp\.u_normalizer\.u_stats\.u_macro RM_[^ ]+ .*\) )N ;/\1S ;/' $(PLACE_DEF) > $(SELFTEST_DIR)/turned_macro.def
	sed -E '/^ *- cand_valid \+ NET/,/(PLACED|FIXED)/ s/(PLACED|FIXED) \( [0-9]+ /\1 ( 0 /' $(PLACE_DEF) > $(SELFTEST_DIR)/moved_pin.def
	sed -E 's/^( *- u_output_fifo\.out_valid\S* \S+ \+ PLACED \( )[0-9]+ [0-9]+ /\1100000 100000 /' $(PLACE_DEF) > $(SELFTEST_DIR)/moved_register.def
	sed -E '0,/^( *- u_clusterer\.u_label_map\.\S+ \S+ \+ PLACED \( )[0-9]+ [0-9]+ /s//\13000000 2080000 /' $(PLACE_DEF) > $(SELFTEST_DIR)/cell_in_strip.def
	sed -E '0,/^( *- u_clusterer\.u_label_map\.\S+ \S+ \+ PLACED \( )[0-9]+ [0-9]+ /s//\13000000 2018520 /' $(PLACE_DEF) > $(SELFTEST_DIR)/cell_over_fifo.def
	-@$(CHECK_LAYOUT) $(PLACE_DEF) | grep '^FAIL' > $(SELFTEST_DIR)/placed.fail
	@for broken in turned_macro moved_pin moved_register cell_in_strip cell_over_fifo; do \
		if $(CHECK_LAYOUT) $(SELFTEST_DIR)/$$broken.def | grep '^FAIL' | grep -vxF -f $(SELFTEST_DIR)/placed.fail > $(SELFTEST_DIR)/$$broken.fail; then \
			echo "PASS the layout check refused $$broken.def: $$(head -1 $(SELFTEST_DIR)/$$broken.fail)"; \
		else \
			echo "FAIL the layout check found nothing new in $$broken.def"; exit 1; \
		fi; \
	done

# The routed design's slack in both modes and corners, its utilization, unconstrained
# endpoints, global-route overflow and the router's violations, against the open items.
flow-check: $(FINAL_FIGURES)
	python3 scripts/flow_check.py $(FINAL_FIGURES) --drc $(REPORT_DIR)/7_final_drc.rpt \
		--overflow $(REPORT_DIR)/6_groute_overflow.rpt --pending signoff/pending

# EQUIVALENCE
# The routed netlist, scan chains included, against the RTL with scan_en held low.
equiv: $(FINAL_DB)
	$(EQUIV_STEPS)

# SCAN SHIFT
# Every chain of the stitched netlist is shifted in the simulator, and each chain's delay from
# scan_in to scan_out must equal its flop count in the placement log.
.PHONY: scan-shift scan-shift-selftest
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_LENGTHS = $(BUILD_DIR)/scan/chain_lengths.txt
SCAN_SEED ?= 1

define SCAN_RUN
$(SCAN_SIM_CMD) $(1) tb/sps_scan_tb.sv +lengths=$(SCAN_LENGTHS) +seed=$(SCAN_SEED) > $(2) 2>&1
endef

$(SCAN_LENGTHS): $(BUILD_DIR)/3_place.log
	@mkdir -p $(dir $@)
	sed -n 's/^PLACE scan chain \([0-9]*\): \([0-9]*\) flops$$/\1 \2/p' $< > $@

scan-shift: $(SCAN_NETLIST) $(SCAN_LENGTHS) tb/sps_scan_tb.sv
	@mkdir -p $(SCAN_DIR)
	@flops=$$(grep -cE '^ *sg13g2_sdf' $(SCAN_NETLIST)); \
	chained=$$(awk '{ total += $$2 } END { print total + 0 }' $(SCAN_LENGTHS)); \
	echo "scan flops: $$flops in the netlist, $$chained in chains"; [ "$$flops" -eq "$$chained" ]
	$(call SCAN_RUN,$(SCAN_NETLIST),$(SCAN_DIR)/scan_shift.log); status=$$?; \
	grep -h '^chain \|^SCAN ' $(SCAN_DIR)/scan_shift.log || tail -20 $(SCAN_DIR)/scan_shift.log; \
	[ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/scan_shift.log && ! grep -q '^SCAN FAIL' $(SCAN_DIR)/scan_shift.log

# One flop in a copy of the netlist takes the scan input of the flop ahead of it, which drops
# that flop from its chain. Exactly one chain must then fail, and the other sixteen pass.
scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_LENGTHS) tb/sps_scan_tb.sv
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); flops = list(re.finditer(r'^[ \t]*sg13g2_sdf\w*\s+(\S+)\s*\((.*?)\);', text, re.M | re.S)); pin = lambda flop, name: re.search(r'\.' + name + r'\((.*?)\)', flop.group(2), re.S).group(1); by_output = {pin(flop, 'Q').strip(): flop for flop in flops}; victim = next(flop for flop in flops[len(flops) // 2:] if pin(flop, 'SCD').strip() in by_output); skipped = by_output[pin(victim, 'SCD').strip()]; body = re.sub(r'\.SCD\(.*?\)', lambda link: '.SCD(' + pin(skipped, 'SCD') + ')', victim.group(0), count=1, flags=re.S); open(sys.argv[2], 'w').write(text[:victim.start()] + body + text[victim.end():]); print('broken link:', victim.group(1), 'now skips', skipped.group(1))" \
		$(SCAN_NETLIST) $(SCAN_DIR)/broken_link.v
	-$(call SCAN_RUN,$(SCAN_DIR)/broken_link.v,$(SCAN_DIR)/broken_link.log)
	@grep -h '^chain .*FAIL' $(SCAN_DIR)/broken_link.log || true
	@if grep -q '^SCAN FAIL' $(SCAN_DIR)/broken_link.log && [ $$(grep -c '^chain .*FAIL' $(SCAN_DIR)/broken_link.log) -eq 1 ] \
		&& [ $$(grep -c '^chain .* pass$$' $(SCAN_DIR)/broken_link.log) -eq 16 ]; then \
		echo "PASS the scan shift refused a netlist with one chain link broken"; \
	else \
		echo "FAIL the scan shift did not single out the broken chain"; exit 1; \
	fi

# SIGN-OFF
# A whole sign-off run on the routed design and its GDS, after the project's own checks, and
# then revision B's (eco/eco.mk).
.PHONY: signoff
signoff: $(FINAL_GDS) $(FINAL_FIGURES) known scan-shift reset-seeds
	signoff run signoff/$(DESIGN_NAME).toml
	$(MAKE) signoff-revb

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# SRAM INPUT ANTENNAS
# Every net into an SRAM input, checked alone, with its worst ratio at an SRAM pin.
.PHONY: sram-antenna
sram-antenna: $(FINAL_DB)
	ANTENNA_DB=$(FINAL_DB) ANTENNA_DIR=$(REPORT_DIR)/sram_antenna $(PNR_CMD) flow/report_sram_antenna.tcl \
		> $(REPORT_DIR)/sram_antenna.log 2>&1 || { tail -20 $(REPORT_DIR)/sram_antenna.log; exit 1; }
	grep '^SRAM ANTENNA' $(REPORT_DIR)/sram_antenna.log

# LOGIC SPLIT
# Flops, hold logic and the rest of the synthesized logic by unit (runs/hold-logic.rst).
.PHONY: logic-split
logic-split: $(FINAL_DB)
	python3 scripts/logic_split.py --lef $(CELL_LEF) --liberty $(firstword $(SLOW_LIBS)) --banks 40 $(FINAL_NETLIST)

# OVERFLOW PLACES
# The global route's overflowing gcells grouped into places, each with the nets that pass
# there by unit and bus and the layer that runs short (runs/outline-66.rst). PLACES adds
# named boxes (NAME:x0,y0,x1,y1 in um). The self-test cuts the congestion report short.
.PHONY: overflow-places overflow-places-selftest repair-by-unit
OVERFLOW_PLACES = python3 scripts/overflow_places.py $(BUILD_DIR) --lef-dir $(SRAM_DIR)/lef

overflow-places: $(ROUTE_DB)
	$(OVERFLOW_PLACES) --min-overflow 1 $(foreach place,$(PLACES),--place $(place))

overflow-places-selftest: $(ROUTE_DB)
	$(OVERFLOW_PLACES) --selftest

# Area of each cell class by unit, setup repair among them, on the routed design.
repair-by-unit: $(FINAL_DB)
	python3 scripts/repair_by_unit.py --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --longest 5 $(FINAL_DEF)

# CONTINUOUS INTEGRATION
# The test command of the README. Every step must pass; a step that cannot run fails.
.PHONY: ci model-test cases-check function logic known known-selftest
CI_OUT := build/ci

model-test:
	python3 model/test_model.py

cases-check:
	rm -rf $(CI_OUT)/cases && mkdir -p $(CI_OUT)/cases
	python3 tests/cases/generate.py --out $(CI_OUT)/cases > $(CI_OUT)/cases.log
	for file in $(CI_OUT)/cases/*.stim $(CI_OUT)/cases/*.rec; do \
		cmp $$file tests/cases/$$(basename $$file) || exit 1; \
	done
	@echo "cases: the committed files equal the generator's output"

function:
	signoff run signoff/sps.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Size, structure, crossings and gate-level runs of the routed netlist, scan chains included.
logic: $(FINAL_DB)
	signoff run signoff/sps.toml --only size,structure,crossings,gatesim --out $(CI_OUT)/logic

# Four-state run: no control output may be unknown once both resets have acted. The self-test
# removes the reset of the input skid buffer's count, which must leave dd_ready unknown.
known:
	@mkdir -p $(CI_OUT)
	$(FOURSTATE_CMD) $(RTL_FILES) tb/sps_known_tb.sv > $(CI_OUT)/known.log 2>&1; tail -1 $(CI_OUT)/known.log
	@grep -q '^KNOWN PASS' $(CI_OUT)/known.log && ! grep -q '^KNOWN FAIL' $(CI_OUT)/known.log

known-selftest:
	@mkdir -p $(CI_OUT)/known_bad
	python3 -c "import sys; text = sys.stdin.read(); old = \"if (!rst_n) begin\n      skid_count <= 2'd0;\"; assert old in text; sys.stdout.write(text.replace(old, \"if (1'b0) begin\n      skid_count <= 2'd0;\"))" < rtl/sps_ingress.v > $(CI_OUT)/known_bad/sps_ingress.v
	$(FOURSTATE_CMD) $(subst rtl/sps_ingress.v,$(CI_OUT)/known_bad/sps_ingress.v,$(RTL_FILES)) tb/sps_known_tb.sv > $(CI_OUT)/known_bad.log 2>&1; true
	@if grep -q '^KNOWN FAIL' $(CI_OUT)/known_bad.log; then echo "PASS the four-state run refused a skid count without reset"; else echo "FAIL the four-state run missed a skid count without reset"; exit 1; fi

# Both resets from random start states in the two-state simulator, the register and reset tests
# with seeds 1 to 16. The runs listed under reset_seeds in signoff/pending
# must fail and every other run must pass. Sign-off's SRAM models are the kit's, and its clock
# gate cell behaves as the bench's own model. The simulator clears a flop only on an edge of
# its reset, so scripts/reset_seeds_start.sv gives every reset net a fall at time zero, as the
# clear acts by level in silicon.
.PHONY: reset-seeds reset-seeds-selftest
RESET_SEEDS = python3 scripts/reset_seeds.py --models $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v

reset-seeds:
	$(RESET_SEEDS) --out build/reset_seeds --rtl rtl

# The ingress's arrival state without its reset, behind a gate that is shut in reset, must
# fail the check, since it then keeps its start value, starts open from seeds 1, 7 and 11 of
# the register test, and the flush is never placed. The gate change alone no longer fails,
# because the reset now clears the arrival state at time zero without a clock edge.
RESET_SEEDS_BAD := build/reset_seeds_selftest
reset-seeds-selftest:
	rm -rf $(RESET_SEEDS_BAD) && mkdir -p $(RESET_SEEDS_BAD)
	cp -r rtl $(RESET_SEEDS_BAD)/rtl
	python3 -c "import sys; text = sys.stdin.read(); gate = 'u_arrival_gate (\n    .clk         (clk),\n    .enable      (arrival_step | ~rst_n),'; flops = 'always @(posedge arrival_clk or negedge rst_n) begin\n    if (!rst_n) begin'; assert text.count(gate) == 1 and text.count(flops) == 1; sys.stdout.write(text.replace(gate, gate.replace(' | ~rst_n', '')).replace(flops, flops.replace(' or negedge rst_n', '').replace('!rst_n', '1\'b0')))" \
		< rtl/sps_ingress.v > $(RESET_SEEDS_BAD)/rtl/sps_ingress.v
	$(RESET_SEEDS) --out $(RESET_SEEDS_BAD)/run --rtl $(RESET_SEEDS_BAD)/rtl > $(RESET_SEEDS_BAD)/check.log; true
	@cat $(RESET_SEEDS_BAD)/check.log
	@if grep -q '^RESET SEEDS FAIL' $(RESET_SEEDS_BAD)/check.log \
		&& grep -qE '^\+test=registers seed +(1|7|11) +FAIL' $(RESET_SEEDS_BAD)/check.log; then \
		echo "PASS the random start check refused an arrival state without reset"; \
	else \
		echo "FAIL the random start check missed an arrival state without reset"; exit 1; \
	fi

ci: model-test cases-check known known-selftest
	$(MAKE) final
	$(MAKE) function
	$(MAKE) logic
	$(MAKE) scan-shift
	$(MAKE) scan-shift-selftest
	$(MAKE) flow-check
	$(MAKE) check-layout-selftest
	$(MAKE) check-layout
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) revb
	$(MAKE) revb-count
	$(MAKE) revb-count-selftest
	$(MAKE) revb-early
	$(MAKE) revb-equiv

include flow/views.mk
include eco/eco.mk
