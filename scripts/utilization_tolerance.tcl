# Tolerance of the placed utilization, in points
# The outline is fixed at RTL freeze from the placed cell area, with its width rounded up to the
# floorplan's 0.432 um step, and one step moves the utilization by the target times the step's share
# of the free core. Placement repair then adds or saves buffers from one run to the next, about half a
# point on either partition. Both go into the tolerance, which comes to about 0.75 points on the slice
# and 0.9 on the multicast partition.
proc utilization_tolerance {target core_height free} {
  set step_um 0.432
  set repair_points 0.5
  return [expr {$target * $step_um * $core_height / $free + $repair_points}]
}
