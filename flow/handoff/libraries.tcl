# Cell libraries of one corner

set platform $::env(FLOW_HOME)/platforms/asap7

# Stop with the reason
proc stop {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

# Read the kit's technology and cell abstracts
proc read_cell_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Read every threshold voltage of one corner
# The kit ships a second SIMPLE_RVT_FF release, so each group is named by its date code as the platform does.
proc read_cell_libraries {corner} {
  global platform
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
      if {[llength $library] != 1} { stop "no $group $vt library at $corner" }
      read_liberty $library
    }
  }
}

# Stop on a missing input, else give its date
proc show_input {file} {
  if {![file readable $file]} { stop "missing input $file" }
  puts "handoff: input $file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}
