# Memory of the detailed router, for the checks of the route and ECO stages before they route
#
# The router's peak follows the block's instances. The detailed routes of runs 25, 30, 36, 37 and 39 peaked at 26.3,
# 26.4, 28.8, 28.5 and 29.3 GB as the run records give them (1,000 of the router's MB of 2^20 bytes) at 14 threads, 155
# to 159 kB (2^10 bytes) an instance, at 722 tiles a pass (die 298.08 x 150.12 um) and at 780 (die 306.72 x 154.44 um,
# run 36) alike. The estimate takes 170 kB an instance, 7 to 10% above those peaks. Runs 16 and 23 peaked at 279 and
# 306 kB an instance: their trunk rule doubled the spacing on every layer (run 16's also the width), and their trunk
# guides were not held to M6 and M7. Run 25 changed both and added 8,773 hold cells; which change cut the memory was
# not isolated.
# The ECO stage, which holds its timing session while it routes, peaked 6.0 to 7.5 GB above the route of the same block
# (runs 30 and 36 to 40). The memory free that it reads before it routes leaves out what the session holds, so it
# compares the same estimate with that. Both stages
# stop where the estimate does not fit within 2 GB of the memory free, since the first route of run 16 was killed by the
# kernel after an hour; GSE_ROUTE_SWAP=1 lets them run into swap.
# tests/cases/memory/router_peaks.csv holds the measured peaks, and scripts/check_router_memory.tcl compares the estimate
# with them.

set router_kb_per_instance 170.0
set router_memory_reserve_gb 2.0

# Expected peak of the detailed router, in GB (2^30 bytes), for a block of this many instances
proc router_peak_gb {instances} {
  return [expr {$instances * $::router_kb_per_instance / 1048576.0}]
}

# Memory that the kernel can give now, in GB (2^30 bytes); fails where /proc/meminfo has no MemAvailable line
proc memory_available_gb {} {
  set stream [open /proc/meminfo]
  set text [read $stream]
  close $stream
  if {![regexp -line {^MemAvailable:\s+(\d+) kB} $text -> free_kb]} {
    error "memory check: no MemAvailable line in /proc/meminfo"
  }
  return [expr {$free_kb / 1048576.0}]
}

# Resident memory of this session, in GB (2^30 bytes)
proc session_resident_gb {} {
  set stream [open /proc/self/status]
  set text [read $stream]
  close $stream
  if {![regexp -line {^VmRSS:\s+(\d+) kB} $text -> rss_kb]} {
    error "memory check: no VmRSS line in /proc/self/status"
  }
  return [expr {$rss_kb / 1048576.0}]
}

# 1 where a route of this many instances fits the memory free, with the reserve left
proc router_fits {instances free_gb} {
  return [expr {[router_peak_gb $instances] <= $free_gb - $::router_memory_reserve_gb}]
}
