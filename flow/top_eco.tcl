# The top's rounds after the first route every net globally before the repair. The guides that the
# last round's incremental route leaves miss pins of nets that it changed (GRT-0304), and the resizer
# stopped on such nets in the second and third rounds of three builds (RSZ-0074). The detailed route
# after the repair routes every net again in any case.
if {$eco_round > 1} {
  utl::teeStringBegin
  global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out/${tag}_congestion_start.rpt -verbose
  set messages [utl::teeStringEnd]
  if {![regexp -line {^\s*Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    utl::error FLW 81 "$tag: no overflow figure from global_route"
  }
  if {$overflow > 0} {
    utl::error FLW 106 "$tag: the round's global route leaves $overflow overflows"
  }
  puts "$tag: every net routed globally again, overflow $overflow"
}
