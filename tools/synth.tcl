# Synthesis script

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "synth: $top into $out"

set_thread_count 4

# Read SS libraries, LVT first
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libs [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib*]
  }
}
read_liberty {*}$libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar flops without a scan twin and the scan flops
# The scan twins are swapped in after the floorplan, so the netlist holds plain DFFHQN flops. The x1p and xp
# sizes stay barred as in the kit's platform, because their pins crowd the M1 tracks.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_layout_estimate -no_port_buffers

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { lappend defines -D $define }
}
read_slang -top $top {*}$defines {*}$::env(SYNTH_SOURCES)
link_design $top

# Keep the clock gates of the RTL
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and write
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
