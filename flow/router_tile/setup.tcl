# Tile session setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set corner [expr {[info exists ::env(TILE_CORNER)] ? $::env(TILE_CORNER) : "SS"}]
puts "setup: router_tile at $corner, build in $build"

# Read technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the libraries of one corner
# The kit ships a second SIMPLE_RVT_FF release, so each group is named by its date code as the platform does.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
  }
}

# Bar cells from repair
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICG*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}

# Set wire values
source $platform/setRC.tcl

# Settings that a derivative may change in its own file
# The floorplan allows 12% over the scan netlist for the clock tree, taps, hold buffers and repair.
set allowance 1.12
# The link pins take one half of the outer edge each, unless the settings give regions as
# {pattern first last ...}, in shares of the side.
set link_pin_regions {}
# The final stage extracts with the router's own extraction, unless the settings name openroad.
set final_extractor {}
# The ECO ends with its own repair, unless the settings give setup and hold margins for the tool's routed
# repair after it.
set eco_routed_margins {}
if {[info exists ::env(TILE_SETTINGS)] && $::env(TILE_SETTINGS) ne ""} {
  source $::env(TILE_SETTINGS)
}
