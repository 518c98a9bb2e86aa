# Commands of the tools that run each step; the Makefile includes this file.

SYNTH_CMD = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= 2
SDC_HELPER_DIR ?= /opt/signoff

PNR_CMD = laypnr -exit -no_init -no_splash -threads $(THREADS)

# The tree builder spends skew on timing unless a limit bounds it.
CTS_TOOL_ARGS = -max_skew $(CLOCK_SKEW_LIMIT)

VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr -version

# GLOBAL ROUTE FIGURES
# The router's final congestion table, its last overflow count and its notes on wire length
# and the tightest area, cut from the log of the global route.
define GROUTE_OVERFLOW
{ sed -n '/Final congestion report/,/^Total /p' $(1); grep -h 'GRT-9038' $(1) | tail -n 1; \
	grep -h 'GRT-0018\|GRT-901[12]' $(1) || true; }
endef

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own folder, so it runs
# in the real folder behind the build link, with its inputs one folder below. The RTL reads
# some words past their end, which gives x, so x in the reference is taken as don't care.
EQUIV_BUDGET ?= 1800
EQUIV_LIBS = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))
comma := ,

define EQUIV_STEPS
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
gatesyn ref --top $(DESIGN_TOP) -G WIDTH_COUNT=$(WIDTH_COUNT) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(PNR_CMD) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	|| { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
sed -e 's|@TOP@|$(DESIGN_TOP)|' -e "s|@LIBS@|$(EQUIV_LIBS)|" -e 's|@THREADS@|$(THREADS)|' \
	-e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.yaml.in > $(EQUIV_DIR)/equiv.yaml
cd $$(realpath $(EQUIV_DIR)) && /usr/bin/time -f 'EQUIV wall %e s' eqcheck --config equiv.yaml > run.log 2>&1; \
	status=$$?; tail -5 run.log; echo "EQUIV exit $$status"; exit $$status
endef

# FOUR-STATE SIMULATION
# The kit's SRAM models run in their functional form; the clock gate cell uses the bench's own
# model, since the kit's takes its inputs through nets that only its timing checks drive.
SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach m,$(MACROS),$(SRAM_MODEL_DIR)/$(m).v)
FOURSTATE_CMD = poppy sim -DFUNCTIONAL --top sps_known_tb $(SRAM_MODELS) tb/models/sg13g2_slgcp_1.v

# HOOKS
# Steps that use the router's own commands, sourced by the flow's stage scripts.
ROUTE_REPAIR_HOOK = tools/hooks/route_repair.tcl

# SCAN SHIFT SIMULATION
# The netlist runs on the kit's cell models with their specify blocks left out, and on the
# SRAM models of FOURSTATE_CMD. The kit's clock gate model works here, so the bench's own
# model is not added, which would define the cell twice.
STDCELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SIM_CMD = poppy sim -nospecify -DFUNCTIONAL --threads 1 --build-threads 1 --top sps_scan_tb \
	$(STDCELL_MODEL_DIR)/sg13g2_stdcell.v $(STDCELL_MODEL_DIR)/sg13g2_udp.v $(SRAM_MODELS)
