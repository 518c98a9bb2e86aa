# The mode comes from SIGNOFF_MODE (func or shift). The flow leaves it unset: it then
# times the functional clocks with test_mode and scan_en free, so that shift paths get
# hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "sps.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 40.0
    set reg_clk_period 40.0
} else {
    set clk_period 7.692
    set reg_clk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Synthesis times late paths 5% slower than the layout does, so that it keeps room for the
# wires and repairs that its estimate of the layout leaves out.
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "synthesis"} {
    set_timing_derate -late -cell_delay 1.10
    set_timing_derate -late -net_delay 1.10
}

# MODES
# test_mode is static in both modes, so the flow leaves it free and cuts its own paths. Both
# legs of each reset synchronizer's bypass mux are then repaired under the bound on rst_n
# below, the synchronized reset of functional mode and the raw rst_n of shift mode.
if {$mode eq "flow"} {
    set_false_path -from [get_ports test_mode]
}
# Functional mode holds the test controls low.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds test_mode high, which bypasses the reset synchronizers. scan_en stays
# free, so that its paths into every scan flop and clock gate are timed at the shift period.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# PORT GROUPS
set test_controls [get_ports {test_mode scan_en}]
set core_inputs [get_ports {dd_valid dd_header dd_data[*] cand_ready}]
set core_outputs [get_ports {dd_ready cand_valid cand_data[*]}]
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]

# The chain on reg_clk uses the last scan port, and the other sixteen chains run on clk.
set port_chain_in [get_ports -quiet {scan_in[16]}]
set port_chain_out [get_ports -quiet {scan_out[16]}]
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_chain_in {*}[get_ports -quiet "scan_in\[$chain\]"]
    lappend core_chain_out {*}[get_ports -quiet "scan_out\[$chain\]"]
}

set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# CORE CLOCK PORTS
if {$mode eq "shift"} {
    set_input_delay {*}$core_clock -max 10.0 [concat $core_inputs $test_controls $core_chain_in]
    set_input_delay {*}$core_clock -min 0.0 [concat $core_inputs $test_controls $core_chain_in]
    set_output_delay {*}$core_clock -max 10.0 [concat $core_outputs $core_chain_out]
    set_output_delay {*}$core_clock -min 0.0 [concat $core_outputs $core_chain_out]
} else {
    set_input_delay {*}$core_clock -max 3.1 [concat $core_inputs $test_controls $core_chain_in]
    set_input_delay {*}$core_clock -min 0.0 [concat $core_inputs $test_controls $core_chain_in]
    set_output_delay {*}$core_clock -max 3.5 [concat $core_outputs $core_chain_out]
    set_output_delay {*}$core_clock -min 0.0 [concat $core_outputs $core_chain_out]
}

# SCAN ENABLE
# In shift mode scan_en has 10 ns of the 40 ns period after each shift clock edge, like
# every scan port. Both shift clocks rise together, so the register port's flops take it
# from the same edge, which against reg_clk makes it a crossing: it gets the crossing bound
# of one core period of this mode in place of the functional one below.
if {$mode eq "shift"} {
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# The flow times one mode on the functional clocks, so it gives scan_en the shift budget
# there: a 10 ns input delay and five periods (38.5 ns) for setup, with hold kept at the
# launch edge, and the register port's flops get the 40 ns of the shift period in place of
# the crossing bound. Timed at 7.692 ns, its tree of 2,000 buffers gained repair buffers that
# no mode needs. Synthesis, where scan_en reaches only the clock gates, keeps the functional
# budget: with the shift budget it built the rest of the netlist for speed, at 1.4% more area.
set synthesis [expr {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "synthesis"}]
if {$mode eq "flow" && !$synthesis} {
    set_input_delay {*}$core_clock -max 10.0 [get_ports scan_en]
    set_multicycle_path 5 -setup -from [get_ports scan_en]
    set_multicycle_path 4 -hold -from [get_ports scan_en]
    set_max_delay 40.0 -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# REGISTER PORT
if {$mode eq "shift"} {
    set port_budget 10.0
} else {
    set port_budget 9.0
}
set_input_delay {*}$port_clock -max $port_budget [concat $port_inputs $port_chain_in]
set_input_delay {*}$port_clock -min 0.0 [concat $port_inputs $port_chain_in]
set_output_delay {*}$port_clock -max $port_budget [concat $port_outputs $port_chain_out]
set_output_delay {*}$port_clock -min 0.0 [concat $port_outputs $port_chain_out]

# RESETS
# rst_n and reg_rst_n assert asynchronously and are released through reset synchronizers,
# so they have no clock: bound their delay to every register and leave hold unchecked. The
# bound also covers reg_rst_n's path into the core's reset synchronizer in clk, which lets a
# core reset assert at once while the register port is held in reset.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
# A zero delay only marks each reset as a timed input of its own domain; the bound above is
# what limits it. The delay counts from the clock edge, not from the mean arrival, because
# -ignore_clock_latency leaves a reference pin's arrival in the path and the tree would then
# take its latency out of the bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]

# CROSSINGS
# The register port crosses by a four-phase handshake through two-flop synchronizers, and
# address and data are stable while the synchronized request qualifies them. The bound of
# one core period keeps the settled data ahead of the synchronized request. The port's open
# state crosses the same way into a synchronizer in clk, and the core reset waits for it, so
# the bound also keeps that step inside the 3 clk edges of the specification's rst_n minimum.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge and the read data cross back the same way.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# rst_n enters reg_clk only through the register port's synchronizer, which closes the port before
# the core reset asserts. One core period keeps it inside the first reg_clk edge that the
# specification's rst_n minimum allows for it.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks reg_clk]

# MEMORIES
# The STATS read leaves the macro only 0.72 ns before the next edge after access time,
# uncertainty and derate. The normalizer keeps the cycle after each read idle, so the read
# data is captured two cycles after the read. The assertion stats_read_idle in the normalizer
# checks that idle cycle in every testbench run.
set stats_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] -filter "name == A_CLK"]
if {[llength $stats_clock_pins]} {
    set_multicycle_path 2 -setup -from $stats_clock_pins
    set_multicycle_path 1 -hold -from $stats_clock_pins
}
