# Setup is repaired at the slow corner and hold at the fast one, in one session.
define_corners slow fast
foreach lib $corner_libs(SS) {
  read_liberty -corner slow $lib
}
foreach lib $corner_libs(FF) {
  read_liberty -corner fast $lib
}
read_liberty -corner slow $macro_lib
read_liberty -corner fast $macro_lib
