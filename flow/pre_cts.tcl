# Clock tree preparation
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/clock_layers.tcl

# The legaliser treats the configuration strip as a fence, and the tree step
# legalises its new buffers before any hook runs, so every later
# detailed_placement first lets the cells left in the strip join its group.
if { [info commands ::detailed_placement_unfenced] eq "" } {
  set ::strip_members_script $flow_dir/strip_members.tcl
  rename ::detailed_placement ::detailed_placement_unfenced
  proc ::detailed_placement { args } {
    source $::strip_members_script
    ::detailed_placement_unfenced {*}$args
  }
}

# SRAM clock pins wait for the register tree
source $flow_dir/clock_macros_off.tcl

# Trunk along the channel, with the tree built from its taps
source $flow_dir/clock_trunk.tcl
