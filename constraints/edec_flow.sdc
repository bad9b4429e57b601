# ----------------------------------------------------------------------------
# edec_flow.sdc    Functional constraints for placement and routing
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their own delays take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# ============================================================================
# Port drive and load
# ============================================================================

# The block's timing views leave the drive to the top's own cells
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 4  [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports {ring_in_* ring_out_*}]

# ============================================================================
# core_clk ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Input stream, west edge
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core -max 450 $stream_in
set_input_delay  {*}$core -min 0   $stream_in
set_output_delay {*}$core -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_tready]

# Output streams, east edge
set stream_ready [get_ports {m_lit_tready m_seq_tready}]
set stream_out   [get_ports {m_lit_tdata* m_lit_tkeep* m_lit_tlast m_lit_tuser m_lit_tvalid
                             m_seq_tdata* m_seq_tkeep* m_seq_tlast m_seq_tuser m_seq_tvalid}]
set_input_delay  {*}$core -max 500 $stream_ready
set_input_delay  {*}$core -min 0   $stream_ready
set_output_delay {*}$core -max 500 $stream_out
set_output_delay {*}$core -min 0   $stream_out

# Lane done flags, north edge
set_output_delay {*}$core -max 500 [get_ports lane_done*]
set_output_delay {*}$core -min 0   [get_ports lane_done*]

# ============================================================================
# ring_clk ports
# ============================================================================

set ring [at_mean_arrival ring_clk]

# Register ring, north edge
set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring -max 2000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ============================================================================
# Scan and test ports
# ============================================================================

# In the layout flow these ports are left free and given budgets, so that
# repair sees the shift and reset bypass paths and builds a tree for
# scan_en. Mode func holds them off by case analysis, gives them no budget
# and skips this section.
if {![info exists scan_off]} {

    # Scan enable, north edge
    # Mode shift gives it 2.0 ns of a 10 ns clock. Here it is timed against
    # core_clk with no input delay, which still asks more of its tree than
    # shift does, without making repair chase a budget that no mode has.
    set_input_delay  {*}$core -max 0   [get_ports scan_en]
    set_input_delay  {*}$core -min 0   [get_ports scan_en]

    # Scan chains, north edge
    # A chain holds the flip-flops of one clock. The layout stitches the
    # chains after placement and picks the ports of the ring node's chain,
    # which are found, once the clock tree is built, as the scan ports in the
    # fan-in and fan-out of the ring_clk flip-flops. Every other scan port is
    # on core_clk.
    set ring_scan {}
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach object [concat \
                [get_fanin -to [all_registers -clock ring_clk -data_pins] -startpoints_only -flat -trace_arcs all] \
                [get_fanout -from [all_registers -clock ring_clk -output_pins] -endpoints_only -flat -trace_arcs all]] {
            set name [get_full_name $object]
            if {[string match {scan_in*} $name] || [string match {scan_out*} $name]} {
                lappend ring_scan $name
            }
        }
    }
    set core_scan_in  {}
    set core_scan_out {}
    set ring_scan_in  {}
    set ring_scan_out {}
    foreach port [get_ports {scan_in* scan_out*}] {
        set name [get_full_name $port]
        set side [expr {$name in $ring_scan ? "ring" : "core"}]
        set way  [expr {[string match {scan_in*} $name] ? "in" : "out"}]
        lappend ${side}_scan_$way $port
    }
    set_input_delay  {*}$core -max 500 $core_scan_in
    set_input_delay  {*}$core -min 0   $core_scan_in
    set_output_delay {*}$core -max 500 $core_scan_out
    set_output_delay {*}$core -min 0   $core_scan_out
    if {[llength $ring_scan_in]} {
        set_input_delay  {*}$ring -max 2000 $ring_scan_in
        set_input_delay  {*}$ring -min 0    $ring_scan_in
    }
    if {[llength $ring_scan_out]} {
        set_output_delay {*}$ring -max 2000 $ring_scan_out
        set_output_delay {*}$ring -min 0    $ring_scan_out
    }

    # test_mode is static in operation and reaches registers and outputs of
    # both domains, so like the resets it is bounded into registers, with no
    # hold check.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports test_mode] -to [all_registers]
    set_false_path -hold -from [get_ports test_mode]
}

# ============================================================================
# Clock domain crossings
# ============================================================================

# core_clk and ring_clk are asynchronous. Every crossing ends on a two-flop
# synchroniser or on a register that a synchronised handshake qualifies, so
# only the wire and logic delay is bounded and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ============================================================================
# Resets
# ============================================================================

# Both resets assert asynchronously and are released through a two-flop
# synchroniser in their own domain, so their paths into registers are
# bounded like crossings and hold is not checked.
set resets [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets -to [all_registers]
set_false_path -hold -from $resets
