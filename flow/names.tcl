# Net and cell names

# A netlist can't declare a wire and a cell of one name, and sign-off's extraction mixes them up, so
# a hook that adds cells and nets is checked for a clash before the database is written.
proc check_names {stage} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if {[dict exists $cells [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    utl::error FLW 921 "$stage: [llength $clashes] nets share a cell's name, such as [lrange $clashes 0 4]"
  }
}
