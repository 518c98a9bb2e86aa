# HAND-OFF VIEWS
# make views builds the views of revision A, and those of revision B when its routed
# database exists. REV=reva or REV=revb builds one revision alone, and REV=revb fails when
# B has not been built.
VIEWS_DIR := build/views
REVB_DIR := build/sps_revb

# The views may run on fewer threads than the flow. THREADS itself must stay as it is,
# because the stage stamps hold it.
VIEW_THREADS ?= $(THREADS)
VIEW_PNR_CMD = $(subst -threads $(THREADS),-threads $(VIEW_THREADS),$(PNR_CMD))
TIMER_CMD ?= sta -no_init -no_splash -exit -threads $(VIEW_THREADS)

# CORNERS
# Extracted capacitance is scaled as the stage reports scale it, 112% for the slow corner's
# maximum RC and 88% for the fast corner's minimum.
VIEW_CORNERS := slow typ fast
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(MACROS),$(call macro_view,lib/$(m)_typ_1p20V_25C.lib))
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
VIEW_CAP_SCALE_slow := 1.12
VIEW_CAP_SCALE_typ := 1
VIEW_CAP_SCALE_fast := 0.88
VIEW_MODES := func shift

# MODEL CHECK
# The resets are bounded by a maximum delay that ignores clock latency, which a Liberty arc
# cannot carry, so their arcs are not compared. Every other port's slack through the model
# must be within the tolerance of the routed block's own, which leaves room for the model's
# interpolation between its slew and load points.
VIEW_RESET_PORTS := rst_n reg_rst_n
VIEW_MODEL_TOLERANCE := 0.010

.PHONY: views view-files view-source views-selftest view-selftest

views:
ifdef REV
	@$(MAKE) --no-print-directory view-files REV=$(REV)
else
	@$(MAKE) --no-print-directory view-files REV=reva
	@if [ -f $(REVB_DIR)/7_final.odb ]; then \
		$(MAKE) --no-print-directory view-files REV=revb; \
	else \
		echo "VIEWS revision B skipped: its routed database $(REVB_DIR)/7_final.odb does not exist"; \
	fi
endif

views-selftest:
	@$(MAKE) --no-print-directory view-selftest REV=$(or $(REV),reva)

# REVISION PATHS
ifdef REV
ifeq ($(REV),reva)
VIEW_SOURCE := $(BUILD_DIR)
VIEW_SDC := $(SDC_FILE)
VIEW_INPUTS := $(FINAL_DB)
VIEW_GDS_SOURCE := $(FINAL_GDS)
VIEW_REQUIRED :=
else ifeq ($(REV),revb)
VIEW_SOURCE := $(REVB_DIR)
VIEW_SDC := $(REVB_DIR)/sps_revb.sdc
VIEW_INPUTS := $(wildcard $(REVB_DIR)/7_final.odb)
VIEW_GDS_SOURCE := $(wildcard $(REVB_DIR)/7_final.gds)
VIEW_REQUIRED := $(foreach file,odb def spef gds,$(REVB_DIR)/7_final.$(file)) $(VIEW_SDC)
else
$(error REV must be reva or revb, not $(REV))
endif

VIEW_DB := $(VIEW_SOURCE)/7_final.odb
VIEW_DEF := $(VIEW_SOURCE)/7_final.def
VIEW_SPEF_SOURCE := $(VIEW_SOURCE)/7_final.spef
VIEW_DIR := $(VIEWS_DIR)/$(REV)
VIEW_TOP := $(VIEW_DIR)/$(DESIGN_TOP)
VIEW_CHECK := $(VIEW_DIR)/check
VIEW_REPORTS := $(VIEW_DIR)/reports
VIEW_PINS := $(VIEW_TOP)_pins.txt
VIEW_FIGURES := $(VIEW_CHECK)/views.figures
VIEW_MODEL_SDC := $(VIEW_CHECK)/model.sdc

VIEW_FILES := $(VIEW_TOP).gds $(VIEW_TOP).odb $(VIEW_TOP).def $(VIEW_TOP).lef $(VIEW_TOP).v $(VIEW_TOP)_logic.v \
	$(VIEW_PINS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP)_$(corner).lib $(VIEW_TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_TOP)_$(mode).sdc $(VIEW_REPORTS)/timing_$(mode).figures)
VIEW_COMPARED := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/block_$(corner).slack $(VIEW_CHECK)/port_delays_$(corner).sdc)
VIEW_CHECKS := $(VIEW_CHECK)/lef.pass $(VIEW_CHECK)/physical_netlist.pass $(VIEW_CHECK)/logic_netlist.pass \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/liberty_$(corner).pass)

view-files: $(VIEW_FILES) $(VIEW_COMPARED) $(VIEW_DIR)/readback.txt
	@echo "VIEWS revision $(REV) in $(VIEW_DIR)"

# Revision A's files come from the flow's own rules. Revision B's come from its ECO run and
# must exist.
view-source:
	@for file in $(VIEW_REQUIRED); do \
		[ -f $$file ] || { echo "VIEWS FAIL revision $(REV): $$file does not exist"; exit 1; }; \
	done

# COPIES
$(VIEW_TOP).gds: $(VIEW_GDS_SOURCE) | view-source
	@mkdir -p $(VIEW_DIR)
	cp $(VIEW_SOURCE)/7_final.gds $@

$(VIEW_TOP).odb $(VIEW_TOP).def &: $(VIEW_INPUTS) | view-source
	@mkdir -p $(VIEW_DIR)
	cp $(VIEW_DB) $(VIEW_TOP).odb
	cp $(VIEW_DEF) $(VIEW_TOP).def

# The SPEF gives capacitance in pF, and each corner scales that unit.
$(VIEW_TOP)_%.spef: $(VIEW_INPUTS) | view-source
	@mkdir -p $(VIEW_DIR)
	grep -q '^\*C_UNIT 1 PF$$' $(VIEW_SPEF_SOURCE)
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAP_SCALE_$*) PF/' $(VIEW_SPEF_SOURCE) > $@

# ABSTRACT, NETLISTS AND PINS
$(VIEW_TOP).lef $(VIEW_TOP).v $(VIEW_TOP)_logic.v $(VIEW_PINS) $(VIEW_FIGURES) &: $(VIEW_INPUTS) flow/views_abstract.tcl | view-source
	@mkdir -p $(VIEW_CHECK)
	VIEW_DB=$(VIEW_DB) VIEW_LEF=$(VIEW_TOP).lef VIEW_NETLIST=$(VIEW_TOP).v VIEW_LOGIC_NETLIST=$(VIEW_TOP)_logic.v \
		VIEW_PINS=$(VIEW_PINS) VIEW_FIGURES=$(VIEW_FIGURES) \
		$(VIEW_PNR_CMD) flow/views_abstract.tcl > $(VIEW_CHECK)/abstract.log 2>&1 || { tail -20 $(VIEW_CHECK)/abstract.log; exit 1; }
	@grep -h '^VIEWS' $(VIEW_CHECK)/abstract.log

# TIMING MODELS
# Each corner's model is written in a session of its own, from a copy of the functional
# constraints without the input driver, which would otherwise enter every arc.
$(VIEW_MODEL_SDC): $(VIEW_SDC) | view-source
	@mkdir -p $(VIEW_CHECK)
	sed -e '/set_driving_cell/d' $(VIEW_SDC) > $@

$(VIEW_TOP)_%.lib $(VIEW_CHECK)/block_%.slack $(VIEW_CHECK)/port_delays_%.sdc: $(VIEW_TOP)_%.spef $(VIEW_MODEL_SDC) \
		$(VIEW_INPUTS) flow/views_model.tcl flow/views_port_slack.tcl | view-source
	SIGNOFF_MODE=func VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_DB=$(VIEW_DB) VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) \
		VIEW_SPEF=$(VIEW_TOP)_$*.spef VIEW_LIB=$(VIEW_TOP)_$*.lib VIEW_PORT_DELAYS=$(VIEW_CHECK)/port_delays_$*.sdc \
		VIEW_BLOCK_SLACK=$(VIEW_CHECK)/block_$*.slack VIEW_RESET_PORTS="$(VIEW_RESET_PORTS)" \
		$(VIEW_PNR_CMD) flow/views_model.tcl > $(VIEW_CHECK)/model_$*.log 2>&1 || { tail -20 $(VIEW_CHECK)/model_$*.log; exit 1; }
	@grep -h '^VIEWS' $(VIEW_CHECK)/model_$*.log

# TIMING REPORTS AND MODE CONSTRAINTS
# Both corners in one session, as the stage reports time them, with the port paths added.
$(VIEW_REPORTS)/timing_%.figures $(VIEW_TOP)_%.sdc: $(VIEW_INPUTS) $(VIEW_SDC) flow/setup.tcl flow/report_stage.tcl \
		flow/views_report.tcl flow/views_port_slack.tcl | view-source
	@mkdir -p $(VIEW_REPORTS)
	THREADS=$(VIEW_THREADS) SIGNOFF_MODE=$* STAGE=timing STAGE_DB=$(VIEW_DB) STAGE_SPEF=$(VIEW_SPEF_SOURCE) \
		SDC_FILE=$(VIEW_SDC) REPORT_DIR=$(VIEW_REPORTS) VIEW_MODE_SDC=$(VIEW_TOP)_$*.sdc \
		$(VIEW_PNR_CMD) flow/views_report.tcl > $(VIEW_REPORTS)/timing_$*.log 2>&1 || { tail -20 $(VIEW_REPORTS)/timing_$*.log; exit 1; }
	@grep -h '^REPORT\|^VIEWS' $(VIEW_REPORTS)/timing_$*.log

# READ-BACK
# Each view is read once by the tool that will use it. A check writes its .pass file only
# when it passes.
define VIEW_RESULT
status=$$?; grep -h '^VIEWS' $(1) || tail -20 $(1); [ $$status -eq 0 ] && grep '^VIEWS PASS' $(1) > $@.new && mv $@.new $@
endef

$(VIEW_CHECK)/lef.pass: $(VIEW_TOP).lef $(VIEW_PINS) flow/views_check_lef.tcl
	VIEW_LEF=$(VIEW_TOP).lef VIEW_PINS=$(VIEW_PINS) \
		$(VIEW_PNR_CMD) flow/views_check_lef.tcl > $(VIEW_CHECK)/lef.log 2>&1; $(call VIEW_RESULT,$(VIEW_CHECK)/lef.log)

$(VIEW_CHECK)/physical_netlist.pass: $(VIEW_TOP).v $(VIEW_FIGURES) flow/views_check_netlist.tcl
	VIEW_CHECK_NETLIST=$(VIEW_TOP).v VIEW_CHECK_KIND=physical VIEW_FIGURES=$(VIEW_FIGURES) \
		$(VIEW_PNR_CMD) flow/views_check_netlist.tcl > $(VIEW_CHECK)/physical_netlist.log 2>&1; \
		$(call VIEW_RESULT,$(VIEW_CHECK)/physical_netlist.log)

$(VIEW_CHECK)/logic_netlist.pass: $(VIEW_TOP)_logic.v $(VIEW_FIGURES) flow/views_check_netlist.tcl
	VIEW_CHECK_NETLIST=$(VIEW_TOP)_logic.v VIEW_CHECK_KIND=logic VIEW_FIGURES=$(VIEW_FIGURES) \
		$(VIEW_PNR_CMD) flow/views_check_netlist.tcl > $(VIEW_CHECK)/logic_netlist.log 2>&1; \
		$(call VIEW_RESULT,$(VIEW_CHECK)/logic_netlist.log)

define VIEW_LIBERTY_CHECK
SIGNOFF_MODE=func VIEW_CORNER=$(2) VIEW_LIB=$(1) VIEW_PINS=$(VIEW_PINS) VIEW_WRAPPER=$(3)/wrapper_$(2).v \
	VIEW_MODEL_SDC=$(VIEW_MODEL_SDC) VIEW_PORT_DELAYS=$(VIEW_CHECK)/port_delays_$(2).sdc \
	VIEW_BLOCK_SLACK=$(VIEW_CHECK)/block_$(2).slack VIEW_MODEL_SLACK=$(3)/model_$(2).slack \
	VIEW_COMPARISON=$(3)/liberty_$(2).rpt VIEW_MODEL_TOLERANCE=$(VIEW_MODEL_TOLERANCE) \
	$(TIMER_CMD) flow/views_check_liberty.tcl > $(3)/liberty_$(2).log 2>&1
endef

$(VIEW_CHECK)/liberty_%.pass: $(VIEW_TOP)_%.lib $(VIEW_CHECK)/block_%.slack $(VIEW_CHECK)/port_delays_%.sdc $(VIEW_PINS) \
		$(VIEW_MODEL_SDC) flow/views_check_liberty.tcl flow/views_port_slack.tcl
	$(call VIEW_LIBERTY_CHECK,$(VIEW_TOP)_$*.lib,$*,$(VIEW_CHECK)); $(call VIEW_RESULT,$(VIEW_CHECK)/liberty_$*.log)

$(VIEW_DIR)/readback.txt: $(VIEW_CHECKS)
	cat $(VIEW_CHECKS) > $@

# SELF-TEST
# A copy of the abstract without the cand_valid pin, and a copy of the slow model with each
# of dd_valid's check tables raised by 0.5 ns, must each fail their read-back.
VIEW_SELFTEST := $(VIEW_CHECK)/selftest

view-selftest: $(VIEW_TOP).lef $(VIEW_PINS) $(VIEW_TOP)_slow.lib $(VIEW_CHECK)/block_slow.slack $(VIEW_CHECK)/port_delays_slow.sdc \
		$(VIEW_MODEL_SDC) | view-source
	@mkdir -p $(VIEW_SELFTEST)
	awk '/^  PIN cand_valid$$/ { skip = 1 } !skip { print } /^  END cand_valid$$/ { skip = 0 }' $(VIEW_TOP).lef > $(VIEW_SELFTEST)/pin_removed.lef
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); start = text.index('pin(\"dd_valid\")'); end = text.index('\n    pin(', start); raise_numbers = lambda table: re.sub(r'-?[0-9.]+(e-?[0-9]+)?', lambda number: '%g' % (float(number.group(0)) + 0.5), table.group(0)); open(sys.argv[2], 'w').write(text[:start] + re.sub(r'values\(\"[^;]*;', raise_numbers, text[start:end]) + text[end:])" \
		$(VIEW_TOP)_slow.lib $(VIEW_SELFTEST)/checks_raised.lib
	-VIEW_LEF=$(VIEW_SELFTEST)/pin_removed.lef VIEW_PINS=$(VIEW_PINS) \
		$(VIEW_PNR_CMD) flow/views_check_lef.tcl > $(VIEW_SELFTEST)/pin_removed.log 2>&1; echo $$? > $(VIEW_SELFTEST)/pin_removed.status
	-$(call VIEW_LIBERTY_CHECK,$(VIEW_SELFTEST)/checks_raised.lib,slow,$(VIEW_SELFTEST)); echo $$? > $(VIEW_SELFTEST)/liberty_slow.status
	@if [ "$$(cat $(VIEW_SELFTEST)/pin_removed.status)" -ne 0 ] && grep -q '^VIEWS FAIL lef: pin cand_valid is missing' $(VIEW_SELFTEST)/pin_removed.log; then \
		echo "PASS the LEF read-back refused an abstract without cand_valid"; \
	else \
		echo "FAIL the LEF read-back took an abstract without cand_valid"; exit 1; \
	fi
	@if [ "$$(cat $(VIEW_SELFTEST)/liberty_slow.status)" -ne 0 ] && grep -q '^VIEWS FAIL liberty slow: dd_valid setup' $(VIEW_SELFTEST)/liberty_slow.log; then \
		echo "PASS the Liberty read-back refused a model with dd_valid's checks raised: $$(grep -m1 '^VIEWS FAIL liberty slow: dd_valid setup' $(VIEW_SELFTEST)/liberty_slow.log)"; \
	else \
		echo "FAIL the Liberty read-back took a model with dd_valid's checks raised"; exit 1; \
	fi
endif
