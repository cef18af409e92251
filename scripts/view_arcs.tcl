# Router port arcs, flat and through the timing view

set side $::env(ARCS_SIDE)
set corner $::env(ARCS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "arcs: router $side at $corner"

# Stop with the reason
proc stop {message} {
  puts "arcs: FAIL, $message"
  exit 1
}

# Give an input's date, or stop without it
proc show_input {file} {
  if {![file readable $file]} { stop "missing input $file" }
  puts "arcs: input $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

# Read the cells of this corner, every threshold voltage
# The kit ships a second SIMPLE_RVT_FF release, so each group is named by its date code.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
    if {[llength $library] != 1} { stop "no $group $vt library at $corner" }
    read_liberty $library
  }
}

# Link the flat netlists with their wires, or a chip level on the view
if {$side eq "flat"} {
  set top_netlist $::env(FLAT_TOP_FINAL)/router.v
  set tile_netlist $::env(FLAT_TILE_FINAL)/router_tile.v
  set top_spef $::env(FLAT_TOP_FINAL)/router.spef
  set tile_spef $::env(FLAT_TILE_FINAL)/router_tile_$corner.spef
  foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef] { show_input $file }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design router
  read_spef $top_spef
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_tile$index $tile_spef
  }
} else {
  foreach file [list $::env(ARCS_LIB) $::env(ARCS_NETLIST)] { show_input $file }
  read_liberty $::env(ARCS_LIB)
  read_verilog $::env(ARCS_NETLIST)
  link_design router_chip
}

# Time the ports against their clock pins
# Both sides take the same clocks, derates and port delays of 0 at undriven pins, as the view was written, so
# that each figure is the value of the view's arc: a setup or hold time of an input at its clock pin, or a
# clock-to-output time.
create_clock -name clk -period 676 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group ring_clk
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports {ring_rst_n ring_in_*}]
set_output_delay 0 -clock ring_clk [get_ports ring_out_*]

# Give the worst figure of a port group
proc report_arc {label ports check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path_end [find_timing_paths {*}$ports -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set margin [sta::time_sta_ui [$path_end margin]]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    if {[$path_end is_output_delay]} {
      set figure $arrival
    } elseif {$check eq "setup"} {
      set figure [expr {$arrival + $margin - $latency}]
    } else {
      set figure [expr {$latency + $margin - $arrival}]
    }
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
      set pin [get_full_name [$path_end pin]]
      set parts [format "arrival %.1f, check %.1f, clock %.1f" $arrival $margin $latency]
    }
  }
  if {$worst eq ""} {
    puts [format "arcs: %s %s %-10s %-6s none" $::side $::corner $label $check]
    return
  }
  puts [format "arcs: %s %s %-10s %-6s %8.1f ps at %s (%s)" $::side $::corner $label $check $worst $pin $parts]
}

foreach {label direction pattern} {rst_n -from rst_n ring_rst_n -from ring_rst_n ring_in -from ring_in_* ring_out -to ring_out_*} {
  foreach check {setup hold} { report_arc $label [list $direction [get_ports $pattern]] $check }
}

# Time the reset pins with the exceptions of the constraints
# The flat side takes their own lines. The view side takes the chip constraints that come with it, where given.
if {$side eq "flat"} {
  set core_reset_sample [get_pins u_core_reset_sync.stage1*/D]
  set ring_reset_sample [get_pins u_ring_reset_sync.stage1*/D]
  set_max_delay 676 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sample
  set_false_path -hold -from [get_ports rst_n] -to $core_reset_sample
  set_max_delay 676 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sample
  set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sample
} elseif {[info exists ::env(ARCS_CHIP_SDC)] && $::env(ARCS_CHIP_SDC) ne ""} {
  show_input $::env(ARCS_CHIP_SDC)
  set router_instance u_router
  read_sdc $::env(ARCS_CHIP_SDC)
} else {
  set_max_delay 676 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay 676 -ignore_clock_latency -from [get_ports ring_rst_n]
  set_false_path -hold -from [get_ports ring_rst_n]
}

# Give the slack of each bound
foreach port {rst_n ring_rst_n} {
  foreach {check delay} {setup max hold min} {
    set path_end [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
    if {$path_end eq ""} {
      puts [format "arcs: %s %s %-10s %-6s bound, no path" $side $corner $port $check]
      continue
    }
    set kind [expr {[$path_end is_path_delay] ? "bound" : "clocked"}]
    puts [format "arcs: %s %s %-10s %-6s %s, slack %.1f ps at %s (required %.1f, arrival %.1f)" \
      $side $corner $port $check $kind [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]] \
      [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end data_arrival_time]]]
  }
}
puts "arcs: done"
