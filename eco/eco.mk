# REVISION B
# Revision B is an ECO on revision A's routed database, the flow's own layout. It runs at its
# own thread count, so that the flow's stamps, which hold THREADS, stay as they are.
ECO_THREADS ?= 4
ECO_PNR_CMD = $(let THREADS,$(ECO_THREADS),$(PNR_CMD))
ECO_PORT_BUFFER := $(CAND_PORT_BUFFER)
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

.PHONY: clock-spread revb revb-count revb-count-selftest revb-clock revb-clock-flow revb-clock-selftest revb-equiv revb-signoff revb-early signoff-revb

revb: $(REVB_GDS) $(REVB_FIGURES) $(REVB_PORTS)

# CONSTRAINTS
# Revision B's budgets come from a patch on a copy of the frozen SDC.
$(REVB_SDC): $(SDC_FILE) eco/sps_revb_sdc.patch
	@mkdir -p $(REVB_DIR)
	patch -s -o - $(SDC_FILE) eco/sps_revb_sdc.patch > $@.new && mv $@.new $@

# ECO
ECO_ROUTE_SCRIPTS = eco/net_record.tcl eco/pin_access.tcl eco/port_slack.tcl eco/route_changed.tcl eco/splice_routes.py \
	eco/eco_finish.tcl eco/eco_repair.tcl flow/setup.tcl flow/layers.tcl $(RCX_RULES)
REVB_INPUTS = $(FINAL_DB) $(FINAL_DEF) $(REVB_SDC) eco/revb.tcl $(ECO_ROUTE_SCRIPTS)
REVB_VALUES = $(ECO_PNR_CMD) $(PNR_DONT_USE) $(ECO_PORT_BUFFER) $(ROUTE_ITERATIONS) $(DESIGN_MARGIN) \
	$(FINAL_SETUP_MARGIN) $(FINAL_HOLD_MARGIN) $(ECO_ROUTE_SETTINGS) $(ECO_REPAIR_ROUNDS)

define revb_stamp
	@mkdir -p $(REVB_STAMPS)
	@{ md5sum $(1); echo "$(2)" | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(REVB_STAMPS)/eco.md5: $(FINAL_DB) $(REVB_SDC) FORCE
	$(call revb_stamp,$(REVB_INPUTS),$(REVB_VALUES))

# Only new and changed nets are routed. The edits write a patched DEF and the list of nets to
# route, a routing session holds every other net and routes those, their wires are spliced
# into the patched DEF, and a last session reads it back, fills, checks and extracts. Rounds
# of timing repair on the extracted wires follow, each routed the same way, until setup and
# hold meet the final stage's margins. Every routed net stands in the record with its reason.
# New wires keep ECO_CLOCK_CLEARANCE tracks off clock wires on their own layer, and nets
# longer than ECO_SPACED_LENGTH microns keep ECO_NET_SPACING from all other wires.
ECO_CLOCK_CLEARANCE := 2
ECO_NET_SPACING := *3
ECO_SPACED_LENGTH := 100
ECO_PIN_REACH := 2
ECO_REPAIR_ROUNDS := 2
ECO_ROUTE_SETTINGS = $(ECO_CLOCK_CLEARANCE) $(ECO_NET_SPACING) $(ECO_SPACED_LENGTH) $(ECO_PIN_REACH)

REVB_NET_RECORD := $(REVB_REPORTS)/7_eco_nets.txt

# The cells that the ECO moved, for the except list of revision B's [frozen] table, which
# includes this file. The count itself is judged by revb-count, not here.
REVB_FROZEN_EXCEPT := $(REVB_DIR)/frozen_except.toml

# An ECO's environment: its folder, start database, SDC and start's scan chain lengths.
ECO_ENV = THREADS=$(ECO_THREADS) REPORT_DIR=$(1)/reports ECO_START_DB=$(2) ECO_SDC=$(3) \
	ECO_START_CHAINS=$(4) ECO_CHAINS=$(1)/chain_lengths.txt ECO_BRANCHES=$(1)/7_eco_branches.txt \
	ECO_NET_RECORD=$(1)/reports/7_eco_nets.txt ECO_ROUTE_LIST=$(1)/7_eco_route_list.txt \
	ECO_PATCHED_DEF=$(1)/7_eco_patched.def ECO_ROUTES_DEF=$(1)/7_eco_routes.def \
	ECO_SPLICED_DEF=$(1)/7_eco_spliced.def ECO_DB=$(1)/7_final.odb ECO_DEF=$(1)/7_final.def \
	ECO_NETLIST=$(1)/7_final.v ECO_SPEF=$(1)/7_final.spef ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
	ECO_CLOCK_TAP=$(ECO_CLOCK_TAP) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_CLOCK_CLEARANCE=$(ECO_CLOCK_CLEARANCE) \
	ECO_NET_SPACING='$(ECO_NET_SPACING)' ECO_SPACED_LENGTH=$(ECO_SPACED_LENGTH) ECO_PIN_REACH=$(ECO_PIN_REACH)

# A route round and its splice and last session, as one shell command: round, folder, start
# DEF, environment, splice options.
define ECO_ROUTE_ROUND
{ $(4) $(ECO_PNR_CMD) eco/route_changed.tcl > $(2)/7_eco_route_$(1).log 2>&1 \
		|| { tail -30 $(2)/7_eco_route_$(1).log; exit 1; }; \
	grep -h '^ECO' $(2)/7_eco_route_$(1).log; \
	python3 eco/splice_routes.py --start $(3) --patched $(2)/7_eco_patched.def --routes $(2)/7_eco_routes.def \
		--record $(2)/reports/7_eco_nets.txt --routed $(2)/7_eco_route_list.txt --out $(2)/7_eco_spliced.def $(5) \
		|| exit 1; \
	$(4) $(ECO_PNR_CMD) eco/eco_finish.tcl > $(2)/7_eco_finish_$(1).log 2>&1 \
		|| { tail -30 $(2)/7_eco_finish_$(1).log; exit 1; }; \
	grep -h '^ECO' $(2)/7_eco_finish_$(1).log | grep -v '^ECO routed [cd]'; }
endef

# Edits, the first route round and the repair rounds, each routed the same way: folder, edit
# script, start DEF, environment, splice options.
define ECO_RUN
@mkdir -p $(1)/reports
@rm -f $(1)/7_eco_*.log
$(4) $(ECO_PNR_CMD) $(2) > $(1)/7_eco.log 2>&1 || { tail -30 $(1)/7_eco.log; exit 1; }
@grep -h '^ECO' $(1)/7_eco.log
@$(call ECO_ROUTE_ROUND,0,$(1),$(3),$(4),$(5)) || { rm -f $@; exit 1; }
@for round in $$(seq 1 $(ECO_REPAIR_ROUNDS)); do \
	rm -f $(1)/7_eco_patched.def; \
	ECO_ROUND=$$round $(4) $(ECO_PNR_CMD) eco/eco_repair.tcl > $(1)/7_eco_repair_$$round.log 2>&1 \
		|| { tail -30 $(1)/7_eco_repair_$$round.log; exit 1; }; \
	grep -h '^ECO' $(1)/7_eco_repair_$$round.log; \
	[ -f $(1)/7_eco_patched.def ] || break; \
	$(call ECO_ROUTE_ROUND,$$round,$(1),$(3),$(4),$(5)) || exit 1; \
done || { rm -f $@; exit 1; }
@rm -f $(1)/7_eco_patched.def $(1)/7_eco_routes.def $(1)/7_eco_spliced.def
endef

$(REVB_DB): $(REVB_STAMPS)/eco.md5
	$(call ECO_RUN,$(REVB_DIR),eco/revb.tcl,$(FINAL_DEF),$(call ECO_ENV,$(REVB_DIR),$(FINAL_DB),$(REVB_SDC),$(SCAN_LENGTHS)),)
	@$(COUNT_CHANGES) --final $(REVB_DEF) --frozen-except $(REVB_FROZEN_EXCEPT) > /dev/null || true
$(REVB_DEF) $(REVB_NETLIST) $(REVB_SPEF) $(REVB_FROZEN_EXCEPT): $(REVB_DB) ;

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
COUNT_CHANGES_FROM = python3 eco/count_changes.py --start $(1) $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	$(foreach lib,$(SLOW_LIBS),--liberty $(lib))
COUNT_CHANGES = $(call COUNT_CHANGES_FROM,$(FINAL_DEF)) --limit-pct $(ECO_CHANGE_LIMIT)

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

# corner, database, SDC, SPEF, output
define ARRIVAL_RUN_SPEF
THREADS=$(ECO_THREADS) SIGNOFF_MODE=func ARRIVAL_CORNER=$(1) ARRIVAL_DB=$(2) ARRIVAL_SDC=$(3) \
	ARRIVAL_SPEF=$(4) ARRIVAL_OUT=$(5) $(ECO_PNR_CMD) eco/clock_arrival.tcl \
	> $(basename $(5)).log 2>&1 || { tail -20 $(basename $(5)).log; exit 1; }
endef

# corner, database, SDC, parasitics folder, output
ARRIVAL_RUN = $(call ARRIVAL_RUN_SPEF,$(1),$(2),$(3),$$(ls $(4)/parasitics/$(1)_*.spef),$(5))

$(REVB_REPORTS)/arrival_start_%.txt: $(START_PARASITICS)/report.json eco/clock_arrival.tcl
	$(call ARRIVAL_RUN,$*,$(FINAL_DB),$(SDC_FILE),$(START_PARASITICS),$@)

$(REVB_REPORTS)/arrival_revb_%.txt: $(REVB_SIGNOFF_DIR)/report.json eco/clock_arrival.tcl
	$(call ARRIVAL_RUN,$*,$(REVB_DB),$(REVB_SDC),$(REVB_SIGNOFF_DIR),$@)

# Mean arrival and skew of revision A's registers at the slow corner, from the same list.
clock-spread: $(REVB_REPORTS)/arrival_start_slow.txt
	python3 scripts/clock_spread.py $<

COMPARE_ARRIVALS = python3 eco/compare_arrivals.py --limit-ps $(ARRIVAL_LIMIT_PS)

revb-clock: $(foreach corner,slow fast,$(REVB_REPORTS)/arrival_start_$(corner).txt $(REVB_REPORTS)/arrival_revb_$(corner).txt)
	@status=0; for corner in slow fast; do \
		$(COMPARE_ARRIVALS) --corner $$corner --start $(REVB_REPORTS)/arrival_start_$$corner.txt \
			--final $(REVB_REPORTS)/arrival_revb_$$corner.txt --report $(REVB_REPORTS)/arrival_over_$$corner.rpt \
			> $(REVB_REPORTS)/arrival_$$corner.rpt || status=1; \
		cat $(REVB_REPORTS)/arrival_$$corner.rpt; \
	done; exit $$status

# The same comparison on the flow's own extraction of each revision, with each corner's
# capacitance scaled as the stage reports scale it. It needs no sign-off run, and measures
# what the ECO's wires alone do to the clock.
FLOW_CAP_SCALE_slow := 1.12
FLOW_CAP_SCALE_fast := 0.88

# corner, database, SDC, extraction, output
define FLOW_ARRIVAL_RUN
sed -e 's/^\*C_UNIT 1 PF/*C_UNIT $(FLOW_CAP_SCALE_$(1)) PF/' $(4) > $(basename $(5)).spef
$(call ARRIVAL_RUN_SPEF,$(1),$(2),$(3),$(basename $(5)).spef,$(5))
rm -f $(basename $(5)).spef
endef

$(REVB_REPORTS)/arrival_flow_start_%.txt: $(FINAL_DB) $(FINAL_SPEF) eco/clock_arrival.tcl
	@mkdir -p $(REVB_REPORTS)
	$(call FLOW_ARRIVAL_RUN,$*,$(FINAL_DB),$(SDC_FILE),$(FINAL_SPEF),$@)

$(REVB_REPORTS)/arrival_flow_revb_%.txt: $(REVB_DB) $(REVB_SPEF) eco/clock_arrival.tcl
	$(call FLOW_ARRIVAL_RUN,$*,$(REVB_DB),$(REVB_SDC),$(REVB_SPEF),$@)

revb-clock-flow: $(foreach corner,slow fast,$(REVB_REPORTS)/arrival_flow_start_$(corner).txt \
		$(REVB_REPORTS)/arrival_flow_revb_$(corner).txt)
	@status=0; for corner in slow fast; do \
		$(COMPARE_ARRIVALS) --corner $$corner --start $(REVB_REPORTS)/arrival_flow_start_$$corner.txt \
			--final $(REVB_REPORTS)/arrival_flow_revb_$$corner.txt --report $(REVB_REPORTS)/arrival_flow_over_$$corner.rpt \
			> $(REVB_REPORTS)/arrival_flow_$$corner.rpt || status=1; \
		cat $(REVB_REPORTS)/arrival_flow_$$corner.rpt; \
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
# Revision B's routed netlist against the RTL, as for revision A, with the inner stages of
# the RTL's synthesis to guide the checker.
REVB_EQUIV_DIR := $(REVB_DIR)/equiv

revb-equiv: $(REVB_DB) $(SYNTH_NETLIST)
	$(let EQUIV_DIR THREADS PNR_CMD,$(REVB_EQUIV_DIR) $(ECO_THREADS) FINAL_DB=$(REVB_DB) $(ECO_PNR_CMD),$(EQUIV_STEPS))

# SIGN-OFF
# The checks that the ECO can change, not the whole sign-off. The run's report stays for the
# clock comparison whatever its verdict, and revb-signoff then fails on the verdict.
REVB_SIGNOFF_CHECKS := frozen,slack,electrical,routing,antenna,equiv

$(REVB_SIGNOFF_DIR)/report.json: $(REVB_DEF) $(REVB_GDS) $(REVB_SDC) $(REVB_CONFIG) $(REVB_FROZEN_EXCEPT)
	signoff run $(REVB_CONFIG) -j $(ECO_THREADS) --only $(REVB_SIGNOFF_CHECKS) --out $(REVB_SIGNOFF_DIR) \
		> $(REVB_DIR)/signoff_partial.log 2>&1; echo $$? > $(REVB_DIR)/signoff_partial.status
	@test -s $@ || { tail -20 $(REVB_DIR)/signoff_partial.log; exit 1; }

revb-signoff: $(REVB_SIGNOFF_DIR)/report.json
	@grep -v '^ *$$' $(REVB_DIR)/signoff_partial.log | tail -40
	@exit $$(cat $(REVB_DIR)/signoff_partial.status)

# The early sign-off of revision B's routed DEF, which CI runs.
REVB_EARLY_DIR := build/signoff_revb_early

revb-early: $(REVB_DEF) $(REVB_SDC) $(REVB_FROZEN_EXCEPT)
	signoff run $(REVB_CONFIG) --early $(REVB_DEF) --out $(REVB_EARLY_DIR)

# WHOLE SIGN-OFF
# make signoff runs this after revision A's whole run: the ECO's own checks, revision B's
# whole run, and the clock comparison on the parasitics of both whole runs.
signoff-revb: $(REVB_GDS) $(REVB_FIGURES) $(REVB_PORTS)
	$(MAKE) revb-count revb-count-selftest revb-equiv
	signoff run $(REVB_CONFIG)
	$(MAKE) revb-clock revb-clock-selftest START_PARASITICS=build/signoff/$(DESIGN_NAME) \
		REVB_SIGNOFF_DIR=build/signoff/$(DESIGN_NAME)_revb
