# REVISION B
# Revision B is an ECO on revision A's routed database. It runs at its own thread count, so
# that revision A's stamps, which hold THREADS, stay as they are.
ECO_THREADS ?= 4
ECO_PNR_CMD = $(let THREADS,$(ECO_THREADS),$(PNR_CMD))
ECO_PORT_BUFFER := sg13g2_buf_16
ECO_CHANGE_LIMIT := 3
ARRIVAL_LIMIT_PS := 5

REVB_DIR := build/$(DESIGN_NAME)_revb
REVB_REPORTS := $(REVB_DIR)/reports
REVB_STAMPS := $(REVB_DIR)/stamps
REVB_SDC := $(REVB_DIR)/$(DESIGN_NAME)_revb.sdc
REVB_DB := $(REVB_DIR)/7_final.odb
REVB_DEF := $(REVB_DIR)/7_final.def
REVB_NETLIST := $(REVB_DIR)/7_final.v
REVB_SPEF := $(REVB_DIR)/7_final.spef
REVB_GDS := $(REVB_DIR)/7_final.gds
REVB_FIGURES := $(foreach mode,func shift,$(REVB_REPORTS)/7_final_$(mode).figures)
REVB_PORTS := $(foreach mode,func shift,$(REVB_REPORTS)/7_final_$(mode)_ports.rpt) $(REVB_REPORTS)/7_start_func_ports.rpt
REVB_CONFIG := signoff/$(DESIGN_NAME)_revb.toml

.PHONY: revb revb-count revb-count-selftest revb-clock revb-clock-selftest revb-equiv revb-signoff revb-early signoff-revb

revb: $(REVB_GDS) $(REVB_FIGURES) $(REVB_PORTS)

# CONSTRAINTS
# Revision B's budgets come from a patch on a copy of the frozen SDC.
$(REVB_SDC): $(SDC_FILE) eco/sps_revb_sdc.patch
	@mkdir -p $(REVB_DIR)
	patch -s -o - $(SDC_FILE) eco/sps_revb_sdc.patch > $@.new && mv $@.new $@

# ECO
REVB_INPUTS = $(FINAL_DB) $(REVB_SDC) $(REPORT_DIR)/6_groute_congestion.rpt eco/revb.tcl eco/port_slack.tcl \
	eco/congestion.tcl eco/hold_clock_wires.py eco/revb_finish.tcl flow/setup.tcl flow/layers.tcl $(RCX_RULES)
REVB_VALUES = $(ECO_PNR_CMD) $(PNR_DONT_USE) $(ECO_PORT_BUFFER) $(ROUTE_ITERATIONS) $(DESIGN_MARGIN)

define revb_stamp
	@mkdir -p $(REVB_STAMPS)
	@{ md5sum $(1); echo "$(2)" | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(REVB_STAMPS)/eco.md5: $(FINAL_DB) $(REVB_SDC) FORCE
	$(call revb_stamp,$(REVB_INPUTS),$(REVB_VALUES))

# The ECO routes in one session and writes DEF, revision A's clock wires are put back into it,
# and a second session routes again what they cross, fills and writes the results.
REVB_ROUTED_DEF := $(REVB_DIR)/7_eco_routed.def
REVB_HELD_DEF := $(REVB_DIR)/7_eco_held.def

$(REVB_DB): $(REVB_STAMPS)/eco.md5
	@mkdir -p $(REVB_REPORTS)
	THREADS=$(ECO_THREADS) ECO_START_DB=$(FINAL_DB) ECO_START_CONGESTION=$(REPORT_DIR)/6_groute_congestion.rpt \
		ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) REVB_SDC=$(REVB_SDC) REVB_ROUTED_DEF=$(REVB_ROUTED_DEF) \
		REPORT_DIR=$(REVB_REPORTS) \
		$(ECO_PNR_CMD) eco/revb.tcl > $(REVB_DIR)/7_eco.log 2>&1 || { tail -30 $(REVB_DIR)/7_eco.log; exit 1; }
	@grep -h '^ECO' $(REVB_DIR)/7_eco.log
	python3 eco/hold_clock_wires.py --start $(FINAL_DEF) --routed $(REVB_ROUTED_DEF) --out $(REVB_HELD_DEF)
	THREADS=$(ECO_THREADS) REVB_HELD_DEF=$(REVB_HELD_DEF) REVB_SDC=$(REVB_SDC) REVB_DB=$@ REVB_DEF=$(REVB_DEF) \
		REVB_NETLIST=$(REVB_NETLIST) REVB_SPEF=$(REVB_SPEF) REPORT_DIR=$(REVB_REPORTS) \
		$(ECO_PNR_CMD) eco/revb_finish.tcl > $(REVB_DIR)/7_eco_finish.log 2>&1 \
		|| { tail -30 $(REVB_DIR)/7_eco_finish.log; exit 1; }
	@grep -h '^ECO' $(REVB_DIR)/7_eco_finish.log
$(REVB_DEF) $(REVB_NETLIST) $(REVB_SPEF): $(REVB_DB) ;

# GDS
$(REVB_GDS): $(REVB_DB) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(REVB_DEF) --top $(DESIGN_TOP) --map $(GDS_MAP) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(STDCELL_GDS) $(MACRO_GDS),--gds $(gds)) --out $@ > $(REVB_DIR)/7_gds.log 2>&1 \
		|| { tail -20 $(REVB_DIR)/7_gds.log; exit 1; }
	@grep -h '^GDS' $(REVB_DIR)/7_gds.log

# REPORTS
# Both modes and corners with revision B's budgets, and the port paths alone, with those of
# revision A's pins and budgets beside them.
$(REVB_REPORTS)/7_final_%.figures: $(REVB_DB) $(REVB_SDC) flow/setup.tcl flow/report_stage.tcl
	THREADS=$(ECO_THREADS) SDC_FILE=$(REVB_SDC) REPORT_DIR=$(REVB_REPORTS) SIGNOFF_MODE=$* STAGE=7_final \
		STAGE_DB=$(REVB_DB) STAGE_SPEF=$(REVB_SPEF) $(ECO_PNR_CMD) flow/report_stage.tcl \
		> $(REVB_DIR)/7_final_$*.log 2>&1 || { tail -30 $(REVB_DIR)/7_final_$*.log; exit 1; }
	@grep -h '^REPORT' $(REVB_DIR)/7_final_$*.log

$(REVB_REPORTS)/7_final_%_ports.rpt: $(REVB_DB) $(REVB_SDC) eco/report_ports.tcl eco/port_slack.tcl
	THREADS=$(ECO_THREADS) SDC_FILE=$(REVB_SDC) REPORT_DIR=$(REVB_REPORTS) SIGNOFF_MODE=$* PORTS_DB=$(REVB_DB) \
		PORTS_SPEF=$(REVB_SPEF) PORTS_REPORT=$@ $(ECO_PNR_CMD) eco/report_ports.tcl \
		> $(REVB_DIR)/7_final_$*_ports.log 2>&1 || { tail -30 $(REVB_DIR)/7_final_$*_ports.log; exit 1; }
	@grep -h '^PORTS' $(REVB_DIR)/7_final_$*_ports.log

$(REVB_REPORTS)/7_start_func_ports.rpt: $(FINAL_DB) $(SDC_FILE) eco/report_ports.tcl eco/port_slack.tcl
	@mkdir -p $(REVB_REPORTS)
	THREADS=$(ECO_THREADS) SDC_FILE=$(SDC_FILE) REPORT_DIR=$(REVB_REPORTS) SIGNOFF_MODE=func PORTS_DB=$(FINAL_DB) \
		PORTS_SPEF=$(FINAL_SPEF) PORTS_REPORT=$@ $(ECO_PNR_CMD) eco/report_ports.tcl \
		> $(REVB_DIR)/7_start_func_ports.log 2>&1 || { tail -30 $(REVB_DIR)/7_start_func_ports.log; exit 1; }
	@grep -h '^PORTS' $(REVB_DIR)/7_start_func_ports.log

# INSTANCE COUNT
# Instances added, resized or moved against revision A, at most ECO_CHANGE_LIMIT percent
# and never a register.
COUNT_CHANGES = python3 eco/count_changes.py --start $(FINAL_DEF) $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	$(foreach lib,$(SLOW_LIBS),--liberty $(lib)) --limit-pct $(ECO_CHANGE_LIMIT)

revb-count: $(REVB_DEF)
	@$(COUNT_CHANGES) --final $(REVB_DEF) --list $(REVB_REPORTS)/7_eco_changes.txt > $(REVB_REPORTS)/7_eco_count.rpt; \
	status=$$?; cat $(REVB_REPORTS)/7_eco_count.rpt; exit $$status

# A copy of revision B's DEF with its first scan flop moved one site must fail the count.
revb-count-selftest: $(REVB_DEF)
	@mkdir -p $(REVB_DIR)/selftest
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !done && $$3 ~ /^sg13g2_sdf/ && match($$0, /PLACED \( [0-9]+ /) { \
			x = substr($$0, RSTART + 9, RLENGTH - 10); sub(/PLACED \( [0-9]+ /, "PLACED ( " x + 480 " "); done = 1 } \
		{ print }' $(REVB_DEF) > $(REVB_DIR)/selftest/moved_flop.def
	@if $(COUNT_CHANGES) --final $(REVB_DIR)/selftest/moved_flop.def > $(REVB_DIR)/selftest/moved_flop.log; then \
		echo "FAIL the count passed a DEF with a moved flop"; exit 1; \
	else \
		grep '^COUNT FAIL' $(REVB_DIR)/selftest/moved_flop.log && echo "PASS the count refused a DEF with a moved flop"; \
	fi

# CLOCK ARRIVAL
# Every register's clock arrival at the slow and fast corners, from sign-off's own extraction
# of each revision, one corner a session, must lie within ARRIVAL_LIMIT_PS of revision A's.
# Revision B's extraction is that of its partial sign-off run.
START_PARASITICS := $(REVB_DIR)/signoff_start_parasitics
REVB_SIGNOFF_DIR := build/signoff_revb_partial

$(START_PARASITICS)/report.json: $(FINAL_DEF) signoff/$(DESIGN_NAME).toml
	signoff run signoff/$(DESIGN_NAME).toml -j $(ECO_THREADS) --only parasitics --out $(START_PARASITICS) \
		> $(REVB_DIR)/signoff_start_parasitics.log 2>&1 || { tail -20 $(REVB_DIR)/signoff_start_parasitics.log; exit 1; }

# corner, database, SDC, parasitics folder, output
define ARRIVAL_RUN
THREADS=$(ECO_THREADS) SIGNOFF_MODE=func ARRIVAL_CORNER=$(1) ARRIVAL_DB=$(2) ARRIVAL_SDC=$(3) \
	ARRIVAL_SPEF=$$(ls $(4)/parasitics/$(1)_*.spef) ARRIVAL_OUT=$(5) $(ECO_PNR_CMD) eco/clock_arrival.tcl \
	> $(basename $(5)).log 2>&1 || { tail -20 $(basename $(5)).log; exit 1; }
endef

$(REVB_REPORTS)/arrival_start_%.txt: $(START_PARASITICS)/report.json eco/clock_arrival.tcl
	$(call ARRIVAL_RUN,$*,$(FINAL_DB),$(SDC_FILE),$(START_PARASITICS),$@)

$(REVB_REPORTS)/arrival_revb_%.txt: $(REVB_SIGNOFF_DIR)/report.json eco/clock_arrival.tcl
	$(call ARRIVAL_RUN,$*,$(REVB_DB),$(REVB_SDC),$(REVB_SIGNOFF_DIR),$@)

COMPARE_ARRIVALS = python3 eco/compare_arrivals.py --limit-ps $(ARRIVAL_LIMIT_PS)

revb-clock: $(foreach corner,slow fast,$(REVB_REPORTS)/arrival_start_$(corner).txt $(REVB_REPORTS)/arrival_revb_$(corner).txt)
	@status=0; for corner in slow fast; do \
		$(COMPARE_ARRIVALS) --corner $$corner --start $(REVB_REPORTS)/arrival_start_$$corner.txt \
			--final $(REVB_REPORTS)/arrival_revb_$$corner.txt --report $(REVB_REPORTS)/arrival_over_$$corner.rpt \
			> $(REVB_REPORTS)/arrival_$$corner.rpt || status=1; \
		cat $(REVB_REPORTS)/arrival_$$corner.rpt; \
	done; exit $$status

# The first clock net that reaches a register's clock pin gets twenty times its capacitance
# in a copy of revision A's slow extraction. Timed against revision A's own arrivals, that
# copy alone must fail the comparison.
revb-clock-selftest: $(REVB_REPORTS)/arrival_start_slow.txt
	@mkdir -p $(REVB_DIR)/selftest/parasitics
	awk '/^\*D_NET/ { net = !done; heavy = 0 } /^\*CONN/ { section = "conn" } /^\*CAP/ { section = "cap" } \
		/^\*RES/ { section = "res" } /^\*END/ { if (heavy) done = 1; section = "" } \
		net && section == "conn" && /:CLK I/ { heavy = 1 } \
		heavy && section == "cap" && NF >= 3 && $$1 ~ /^[0-9]+$$/ { $$NF = $$NF * 20 } { print }' \
		$$(ls $(START_PARASITICS)/parasitics/slow_*.spef) > $(REVB_DIR)/selftest/parasitics/slow_heavy_clock.spef
	$(call ARRIVAL_RUN,slow,$(FINAL_DB),$(SDC_FILE),$(REVB_DIR)/selftest,$(REVB_DIR)/selftest/arrival_slow.txt)
	@if $(COMPARE_ARRIVALS) --corner slow --start $(REVB_REPORTS)/arrival_start_slow.txt \
		--final $(REVB_DIR)/selftest/arrival_slow.txt > $(REVB_DIR)/selftest/arrival_slow.rpt; then \
		echo "FAIL the clock comparison passed a clock net with twenty times its load"; exit 1; \
	else \
		grep '^ARRIVAL FAIL' $(REVB_DIR)/selftest/arrival_slow.rpt; \
		echo "PASS the clock comparison refused a clock net with twenty times its load"; \
	fi

# EQUIVALENCE
# Revision B's routed netlist against the RTL, as for revision A. Synthesis is run again into
# revision B's folder for the inner stages that guide the checker, and its netlist must equal
# revision A's, so that the stages belong to the netlist that the ECO started from.
REVB_SYNTH_DIR := $(REVB_DIR)/synth
REVB_EQUIV_DIR := $(REVB_DIR)/equiv

$(REVB_SYNTH_DIR)/1_synth.v: $(SYNTH_NETLIST)
	@mkdir -p $(REVB_SYNTH_DIR)
	THREADS=$(ECO_THREADS) SYNTH_NETLIST=$@ SYNTH_STAGES=$(REVB_SYNTH_DIR)/1_synth_stages \
		SYNTH_STAT=$(REVB_SYNTH_DIR)/1_synth.stat $(SYNTH_CMD) > $(REVB_SYNTH_DIR)/1_synth.log 2>&1 \
		|| { tail -30 $(REVB_SYNTH_DIR)/1_synth.log; exit 1; }
	cmp $@ $(SYNTH_NETLIST)

revb-equiv: $(REVB_DB) $(REVB_SYNTH_DIR)/1_synth.v
	$(let EQUIV_DIR SYNTH_STAGES THREADS PNR_CMD,$(REVB_EQUIV_DIR) $(REVB_SYNTH_DIR)/1_synth_stages $(ECO_THREADS) \
		FINAL_DB=$(REVB_DB) $(ECO_PNR_CMD),$(EQUIV_STEPS))

# SIGN-OFF
# The checks that the ECO can change, not the whole sign-off. The run's report stays for the
# clock comparison whatever its verdict, and revb-signoff then fails on the verdict.
REVB_SIGNOFF_CHECKS := frozen,slack,electrical,routing,antenna,equiv

$(REVB_SIGNOFF_DIR)/report.json: $(REVB_DEF) $(REVB_GDS) $(REVB_SDC) $(REVB_CONFIG)
	signoff run $(REVB_CONFIG) -j $(ECO_THREADS) --only $(REVB_SIGNOFF_CHECKS) --out $(REVB_SIGNOFF_DIR) \
		> $(REVB_DIR)/signoff_partial.log 2>&1; echo $$? > $(REVB_DIR)/signoff_partial.status
	@test -s $@ || { tail -20 $(REVB_DIR)/signoff_partial.log; exit 1; }

revb-signoff: $(REVB_SIGNOFF_DIR)/report.json
	@grep -v '^ *$$' $(REVB_DIR)/signoff_partial.log | tail -40
	@exit $$(cat $(REVB_DIR)/signoff_partial.status)

# The early sign-off of revision B's routed DEF, which CI runs.
revb-early: $(REVB_DEF) $(REVB_SDC)
	signoff run $(REVB_CONFIG) --early $(REVB_DEF) --out build/signoff_revb_early

# WHOLE SIGN-OFF
# make signoff runs this after revision A's whole run: the ECO's own checks, revision B's
# whole run, and the clock comparison on the parasitics of both whole runs.
signoff-revb: $(REVB_GDS) $(REVB_FIGURES) $(REVB_PORTS)
	$(MAKE) revb-count revb-count-selftest revb-equiv
	signoff run $(REVB_CONFIG)
	$(MAKE) revb-clock revb-clock-selftest START_PARASITICS=build/signoff/$(DESIGN_NAME) \
		REVB_SIGNOFF_DIR=build/signoff/$(DESIGN_NAME)_revb
