# Slow and fast timing corners

# Read each library of the shared list twice, at the slow corner and as its fast twin, so that
# the stages after placement repair and report hold where it is tightest. The SRAM views have a
# typical corner only and serve both.
define_corners slow fast
rename read_liberty read_liberty_once
proc read_liberty {path} {
  read_liberty_once -corner slow $path
  read_liberty_once -corner fast [string map {_SS_ _FF_} $path]
}
source flow/libraries.tcl
rename read_liberty {}
rename read_liberty_once read_liberty
