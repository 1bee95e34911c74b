# Bad input for eco/count_banned.tcl: an unplaced block of banned cells and
# their nearest allowed neighbours. With CASE_BANNED=0 the neighbours stand alone.
foreach var {CASE_PLATFORM CASE_OUT CASE_BANNED} {
  if {![info exists ::env($var)]} {
    error "banned cells case: $var is not set"
  }
}

set lef $::env(CASE_PLATFORM)/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip banned_cells]

# Expected counts are 2 SLVT flip-flops, 2 XOR2xp5 and 1 XNOR2xp5.
set banned {
  SDFHx1_ASAP7_75t_SL
  DFFHQNx1_ASAP7_75t_SL
  XOR2xp5_ASAP7_75t_R
  XOR2xp5_ASAP7_75t_SL
  XNOR2xp5_ASAP7_75t_L
}
set allowed {
  SDFHx1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_R
  DHLx1_ASAP7_75t_SL
  DLLx1_ASAP7_75t_SL
  ICGx1_ASAP7_75t_SL
  XOR2x1_ASAP7_75t_SL
  XNOR2x2_ASAP7_75t_R
}

set cells $allowed
if {$::env(CASE_BANNED)} {
  set cells [concat $banned $allowed]
}
set count 0
foreach cell $cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "banned cells case: no $cell in the kit's LEF"
  }
  odb::dbInst_create $block $master "case_[incr count]"
}
puts "banned cells case: $count instances"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
