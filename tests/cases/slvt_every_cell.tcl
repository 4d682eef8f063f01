# Every standard cell with an SLVT twin takes it, far over the share allowed;
# the spare groups are dont_touch and keep their LVT cells
read_db $::env(FAULT_IN)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "slvt_every_cell: $swapped cells swapped to SLVT"
write_db $::env(FAULT_OUT)
