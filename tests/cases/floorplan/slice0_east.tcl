set pin_sides {
  arr_* north
  slice0_* east
  slice1_* east
  slice2_* south
  slice3_* south
  in_* south
  core_* south
  scan_* south
}
