# REVISION A OF RELEASE 1.4
# The release's RTL is the frozen RTL with eco/settings_copy_rtl.patch applied to a copy:
# THRESH and STEPS are copied as a beat is taken, beside LINK. Revision A is the settings copy
# ECO (eco/settings_copy.tcl) on the frozen design's routed database, which the flow rebuilds
# from rtl/ in build/sps. Revision B is then made on revision A (eco/eco.mk).
REVA_DIR := build/$(DESIGN_NAME)_reva
REVA_REPORTS := $(REVA_DIR)/reports
REVA_STAMPS := $(REVA_DIR)/stamps
REVA_DB := $(REVA_DIR)/7_final.odb
REVA_DEF := $(REVA_DIR)/7_final.def
REVA_NETLIST := $(REVA_DIR)/7_final.v
REVA_SPEF := $(REVA_DIR)/7_final.spef
REVA_GDS := $(REVA_DIR)/7_final.gds
REVA_CHAINS := $(REVA_DIR)/chain_lengths.txt
REVA_FROZEN_EXCEPT := $(REVA_DIR)/frozen_except.toml
REVA_FIGURES := $(foreach mode,func shift,$(REVA_REPORTS)/7_final_$(mode).figures)
REVA_CHANGE_LIMIT := 0.5

.PHONY: reva reva-rtl reva-synth reva-count reva-count-selftest reva-clock reva-lef reva-equiv

reva: $(REVA_GDS) $(REVA_FIGURES)

define reva_stamp
	@mkdir -p $(REVA_STAMPS)
	@{ md5sum $(1); echo "$(2)" | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# RTL OF THE RELEASE
COPY_PATCH := eco/settings_copy_rtl.patch
COPY_RTL_DIR := $(REVA_DIR)/rtl
COPY_RTL_LIST := $(COPY_RTL_DIR)/files.f
COPY_RTL_FILES = $(patsubst rtl/%,$(COPY_RTL_DIR)/%,$(RTL_FILES))

reva-rtl: $(COPY_RTL_LIST)

$(COPY_RTL_LIST): $(RTL_LIST) $(RTL_FILES) $(COPY_PATCH)
	rm -rf $(COPY_RTL_DIR).new && mkdir -p $(COPY_RTL_DIR).new
	cp $(RTL_FILES) $(COPY_RTL_DIR).new/
	patch -s -d $(COPY_RTL_DIR).new -p1 < $(COPY_PATCH)
	sed 's|^rtl/|$(COPY_RTL_DIR)/|' $(RTL_LIST) > $(COPY_RTL_DIR).new/files.f
	rm -rf $(COPY_RTL_DIR) && mv $(COPY_RTL_DIR).new $(COPY_RTL_DIR)

# SYNTHESIS OF THE RELEASE RTL
# Its netlist is sign-off's reference for the ECO's equivalence, and its inner stages guide
# the equivalence checker. The layout keeps the frozen netlist.
COPY_SYNTH_DIR := $(REVA_DIR)/synth
COPY_SYNTH_NETLIST := $(COPY_SYNTH_DIR)/1_synth.v
COPY_SYNTH_STAGES := $(COPY_SYNTH_DIR)/1_synth_stages

reva-synth: $(COPY_SYNTH_NETLIST)

$(REVA_STAMPS)/synth.md5: $(COPY_RTL_LIST) FORCE
	$(call reva_stamp,$(COPY_RTL_LIST) $(COPY_RTL_FILES) $(SDC_FILE) tools/synth.tcl $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(SYNTH_VALUES))

$(COPY_SYNTH_NETLIST): $(REVA_STAMPS)/synth.md5
	@mkdir -p $(COPY_SYNTH_DIR)
	RTL_LIST=$(COPY_RTL_LIST) SYNTH_NETLIST=$@ SYNTH_STAGES=$(COPY_SYNTH_STAGES) SYNTH_STAT=$(COPY_SYNTH_DIR)/1_synth.stat \
		$(SYNTH_CMD) > $(COPY_SYNTH_DIR)/1_synth.log 2>&1 || { tail -30 $(COPY_SYNTH_DIR)/1_synth.log; exit 1; }
	@tail -5 $(COPY_SYNTH_DIR)/1_synth.log

# ECO
# Each group of eight new registers has a clock buffer, fed by one tap of a small input on a
# leaf of the free clock's tree. The frozen layout's scan chain lengths come from its
# placement log.
ECO_CLOCK_TAP := sg13g2_buf_2
ECO_CLOCK_BUFFER := sg13g2_buf_8
START_CHAINS := $(BUILD_DIR)/scan/start_chain_lengths.txt

$(BUILD_DIR)/3_place.log: $(PLACE_DB) ;

$(START_CHAINS): $(BUILD_DIR)/3_place.log
	@mkdir -p $(dir $@)
	sed -n 's/^PLACE scan chain \([0-9]*\): \([0-9]*\) flops$$/\1 \2/p' $< > $@

REVA_INPUTS = $(FINAL_DB) $(FINAL_DEF) $(SDC_FILE) $(START_CHAINS) eco/settings_copy.tcl $(ECO_ROUTE_SCRIPTS)
REVA_VALUES = $(ECO_PNR_CMD) $(PNR_DONT_USE) $(ECO_CLOCK_TAP) $(ECO_CLOCK_BUFFER) $(REVA_CLOCK_CLEARANCE) $(REVA_STACK_CLEARANCE) $(ROUTE_ITERATIONS) $(DESIGN_MARGIN) \
	$(FINAL_SETUP_MARGIN) $(FINAL_HOLD_MARGIN) $(ECO_ROUTE_SETTINGS) $(ECO_REPAIR_ROUNDS)

$(REVA_STAMPS)/eco.md5: $(FINAL_DB) $(START_CHAINS) FORCE
	$(call reva_stamp,$(REVA_INPUTS),$(REVA_VALUES))

# New wires keep REVA_CLOCK_CLEARANCE tracks off clock wires on their own layer, and
# REVA_STACK_CLEARANCE on the layers two above and below, which run in the same direction.
# The gated trees near the ingress have small buffers whose nets gain delay from every new
# neighbour.
REVA_CLOCK_CLEARANCE := 4
REVA_STACK_CLEARANCE := 1
REVA_ENV = $(call ECO_ENV,$(REVA_DIR),$(FINAL_DB),$(SDC_FILE),$(START_CHAINS)) \
	ECO_CLOCK_CLEARANCE=$(REVA_CLOCK_CLEARANCE) ECO_CLOCK_STACK_CLEARANCE=$(REVA_STACK_CLEARANCE)

$(REVA_DB): $(REVA_STAMPS)/eco.md5
	$(call ECO_RUN,$(REVA_DIR),eco/settings_copy.tcl,$(FINAL_DEF),$(REVA_ENV),--clock-nets)
	@$(REVA_COUNT) --final $(REVA_DEF) --frozen-except $(REVA_FROZEN_EXCEPT) > /dev/null || true
$(REVA_DEF) $(REVA_NETLIST) $(REVA_SPEF) $(REVA_CHAINS) $(REVA_FROZEN_EXCEPT): $(REVA_DB) ;

$(REVA_GDS): $(REVA_DB) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(REVA_DEF) --top $(DESIGN_TOP) --map $(GDS_MAP) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(STDCELL_GDS) $(MACRO_GDS),--gds $(gds)) --out $@ > $(REVA_DIR)/7_gds.log 2>&1 \
		|| { tail -20 $(REVA_DIR)/7_gds.log; exit 1; }
	@grep -h '^GDS' $(REVA_DIR)/7_gds.log

$(REVA_REPORTS)/7_final_%.figures: $(REVA_DB) $(SDC_FILE) flow/setup.tcl flow/report_stage.tcl
	THREADS=$(ECO_THREADS) REPORT_DIR=$(REVA_REPORTS) SIGNOFF_MODE=$* STAGE=7_final STAGE_DB=$(REVA_DB) \
		STAGE_SPEF=$(REVA_SPEF) $(ECO_PNR_CMD) flow/report_stage.tcl \
		> $(REVA_DIR)/7_final_$*.log 2>&1 || { tail -30 $(REVA_DIR)/7_final_$*.log; exit 1; }
	@grep -h '^REPORT' $(REVA_DIR)/7_final_$*.log

# BOUNDS
# Instances added, resized or moved against the frozen layout, at most REVA_CHANGE_LIMIT
# percent, and no register or macro of it moved, resized or removed.
REVA_COUNT = $(call COUNT_CHANGES_FROM,$(FINAL_DEF)) --limit-pct $(REVA_CHANGE_LIMIT) --new-registers

reva-count: $(REVA_DEF)
	@$(REVA_COUNT) --final $(REVA_DEF) --list $(REVA_REPORTS)/7_eco_changes.txt > $(REVA_REPORTS)/7_eco_count.rpt; \
	status=$$?; cat $(REVA_REPORTS)/7_eco_count.rpt; exit $$status

# Copies of revision A's DEF with one register of the frozen layout resized, and with one SRAM
# moved one site, must each fail the count.
reva-count-selftest: $(REVA_DEF)
	@mkdir -p $(REVA_DIR)/selftest
	sed -E '0,/^( *- u_dsp\.u_boxcar\S+ )sg13g2_sdfrbpq_1 /s//\1sg13g2_sdfrbpq_2 /' $(REVA_DEF) > $(REVA_DIR)/selftest/resized_flop.def
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !done && $$3 ~ /^RM_IHPSG13/ && match($$0, /(PLACED|FIXED) \( [0-9]+ /) { \
			head = substr($$0, RSTART, RLENGTH); split(head, part, " "); \
			sub(/(PLACED|FIXED) \( [0-9]+ /, part[1] " ( " part[3] + 480 " "); done = 1 } \
		{ print }' $(REVA_DEF) > $(REVA_DIR)/selftest/moved_macro.def
	@for broken in resized_flop moved_macro; do \
		if cmp -s $(REVA_DEF) $(REVA_DIR)/selftest/$$broken.def; then echo "FAIL $$broken.def is unchanged"; exit 1; fi; \
		if $(REVA_COUNT) --final $(REVA_DIR)/selftest/$$broken.def > $(REVA_DIR)/selftest/$$broken.log; then \
			echo "FAIL the count passed $$broken.def"; exit 1; \
		else \
			grep '^COUNT FAIL' $(REVA_DIR)/selftest/$$broken.log | head -1; echo "PASS the count refused $$broken.def"; \
		fi; \
	done

# Every register of the frozen layout keeps its clock arrival within ARRIVAL_LIMIT_PS at the
# slow and fast corners. Both layouts are timed on the flow's own extraction, scaled for each
# corner as the stage reports scale it, so the comparison measures what the ECO did alone. The
# added registers are counted apart. A corner's shifts may stand as a miss under
# reva_clock_CORNER in signoff/pending.
$(REVA_REPORTS)/arrival_start_%.txt: $(FINAL_DB) $(FINAL_SPEF) eco/clock_arrival.tcl
	@mkdir -p $(REVA_REPORTS)
	$(call FLOW_ARRIVAL_RUN,$*,$(FINAL_DB),$(SDC_FILE),$(FINAL_SPEF),$@)

$(REVA_REPORTS)/arrival_reva_%.txt: $(REVA_DB) $(REVA_SPEF) eco/clock_arrival.tcl
	$(call FLOW_ARRIVAL_RUN,$*,$(REVA_DB),$(SDC_FILE),$(REVA_SPEF),$@)

reva-clock: $(foreach corner,slow fast,$(REVA_REPORTS)/arrival_start_$(corner).txt $(REVA_REPORTS)/arrival_reva_$(corner).txt)
	@status=0; for corner in slow fast; do \
		$(COMPARE_ARRIVALS) --corner $$corner --start $(REVA_REPORTS)/arrival_start_$$corner.txt \
			--final $(REVA_REPORTS)/arrival_reva_$$corner.txt --report $(REVA_REPORTS)/arrival_over_$$corner.rpt \
			--new-registers --pending signoff/pending --key reva_clock_$$corner \
			> $(REVA_REPORTS)/arrival_$$corner.rpt || status=1; \
		cat $(REVA_REPORTS)/arrival_$$corner.rpt; \
	done; exit $$status

# The abstract LEF and the pin list of revision A must equal those of the frozen layout, in
# any order of the pins. Copies of A's LEF and pin list with one pin moved by a track must
# each fail the comparison.
REVA_LEF_DIR := $(REVA_DIR)/lef

$(REVA_LEF_DIR)/%.lef: FORCE
	@mkdir -p $(REVA_LEF_DIR)
	VIEW_DB=$(if $(filter start,$*),$(FINAL_DB),$(REVA_DB)) VIEW_LEF=$@ VIEW_NETLIST=$(REVA_LEF_DIR)/$*.v \
		VIEW_LOGIC_NETLIST=$(REVA_LEF_DIR)/$*_logic.v VIEW_PINS=$(REVA_LEF_DIR)/$*_pins.txt \
		VIEW_FIGURES=$(REVA_LEF_DIR)/$*.figures $(ECO_PNR_CMD) flow/views_abstract.tcl \
		> $(REVA_LEF_DIR)/$*.log 2>&1 || { tail -20 $(REVA_LEF_DIR)/$*.log; exit 1; }

reva-lef: $(REVA_DB) $(REVA_LEF_DIR)/start.lef $(REVA_LEF_DIR)/reva.lef
	@status=0; \
	python3 eco/compare_lef.py $(REVA_LEF_DIR)/start.lef $(REVA_LEF_DIR)/reva.lef || status=1; \
	awk '!done && /^ *RECT/ { $$2 = sprintf("%.3f", $$2 + 0.48); $$4 = sprintf("%.3f", $$4 + 0.48); done = 1 } { print }' \
		$(REVA_LEF_DIR)/reva.lef > $(REVA_LEF_DIR)/moved_pin.lef; \
	if python3 eco/compare_lef.py $(REVA_LEF_DIR)/start.lef $(REVA_LEF_DIR)/moved_pin.lef > /dev/null; then \
		echo "FAIL the LEF comparison passed a moved pin"; status=1; \
	else echo "PASS the LEF comparison refused a moved pin"; fi; \
	if cmp -s $(REVA_LEF_DIR)/start_pins.txt $(REVA_LEF_DIR)/reva_pins.txt; then \
		echo "LEF PASS $$(grep -c '^pin ' $(REVA_LEF_DIR)/reva_pins.txt) pin shapes equal the frozen layout's"; \
	else echo "LEF FAIL the pins differ from the frozen layout's"; status=1; fi; \
	awk '!done && /^pin .* signal/ { $$7 = sprintf("%.3f", $$7 + 0.48); $$9 = sprintf("%.3f", $$9 + 0.48); done = 1 } { print }' \
		$(REVA_LEF_DIR)/reva_pins.txt > $(REVA_LEF_DIR)/moved_pins.txt; \
	if cmp -s $(REVA_LEF_DIR)/start_pins.txt $(REVA_LEF_DIR)/moved_pins.txt; then \
		echo "FAIL the pin comparison passed a moved pin"; status=1; \
	else echo "PASS the pin comparison refused a moved pin"; fi; \
	exit $$status

# EQUIVALENCE
# Revision A's routed netlist, scan chains included, against the release RTL with scan_en
# held low.
REVA_EQUIV_DIR := $(REVA_DIR)/equiv

reva-equiv: $(REVA_DB) $(COPY_SYNTH_NETLIST)
	$(let RTL_FILES,$(COPY_RTL_FILES),$(let EQUIV_DIR SYNTH_STAGES THREADS PNR_CMD,$(REVA_EQUIV_DIR) \
		$(COPY_SYNTH_STAGES) $(ECO_THREADS) FINAL_DB=$(REVA_DB) $(ECO_PNR_CMD),$(EQUIV_STEPS)))
