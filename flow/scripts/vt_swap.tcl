# Threshold swap on near-critical paths

# Swap to SLVT the logic of every setup path that is under the margin on the
# global routes. Twins of another threshold share the footprint and the pins,
# so the placement and the routes stand.
set margin $::env(VT_SWAP_SLACK)
set swapped [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  foreach point [lrange [$end points] 1 end] {
    set pin [$point pin]
    if {![$pin is_driver] || [$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[dict exists $swapped [$inst getName]] || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master]} continue
    if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} continue
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL"} continue
    $inst swapMaster $twin_master
    dict set swapped [$inst getName] $master
  }
}
puts "Threshold: [dict size $swapped] cells on setup paths under $margin ps swapped to SLVT"
report_worst_slack -max -digits 1
