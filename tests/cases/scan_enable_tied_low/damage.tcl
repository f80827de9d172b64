# Tie one scan flop's enable low

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Take the scan flops in name order and pick one in the middle
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set flops [lsort $flops]
set victim [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]

# Move its scan enable onto a new tie-low cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set net [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $net
set enable [$victim findITerm SE]
$enable disconnect
$enable connect $net
puts "damage: [$victim getName] has its scan enable tied low"
write_def $::env(BAD_DEF)
