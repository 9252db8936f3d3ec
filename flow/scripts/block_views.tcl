# Partitions' views: those in build/NAME, or on a changed layout those in BLOCK_DIRS, in the
# order of FLOW_BLOCKS
if {[info exists ::env(BLOCK_DIRS)] && $::env(BLOCK_DIRS) ne ""} {
  if {[llength $::env(BLOCK_DIRS)] != [llength $::env(FLOW_BLOCKS)]} {
    error "BLOCK_DIRS ($::env(BLOCK_DIRS)) does not match FLOW_BLOCKS ($::env(FLOW_BLOCKS))"
  }
  proc macro_libraries {corner} {
    global platform_dir
    set libraries {}
    foreach name $::env(FLOW_SRAMS) {
      lappend libraries $platform_dir/lib/NLDM/$name.lib
    }
    foreach name $::env(FLOW_BLOCKS) folder $::env(BLOCK_DIRS) {
      lappend libraries $folder/views/${name}_$corner.lib
    }
    return $libraries
  }
}
