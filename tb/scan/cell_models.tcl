yosys -import
source flow/platform.tcl

# The clock gate has no function in Liberty, so its model comes from sim/.
foreach vt {L SL} {
  foreach lib [cell_libs SS $vt] {
    read_liberty -ignore_miss_func $lib
  }
}
write_verilog -noattr $::env(CELL_MODELS)
