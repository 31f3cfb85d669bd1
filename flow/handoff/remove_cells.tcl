# Copy of a routed level without some cells

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/eco/eco.tcl

read_db $::env(FAULT_DB)

# Remove the cells of one master on a pin net of a register
set register $::env(FAULT_REGISTER)
set registers [eco_registers "^[string map {[ \\[ ] \\] . \\.} $register]\$"]
if {[dict size $registers] != 1} {
  error "fault: no single register $register"
}
set net [[[dict get $registers $register] findITerm $::env(FAULT_PIN)] getNet]
set removed 0
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[string match $::env(FAULT_MASTER) [[$inst getMaster] getName]]} {
    puts "fault: removing [$inst getName], [[$inst getMaster] getName] on $register/$::env(FAULT_PIN)"
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "fault: no $::env(FAULT_MASTER) on $register/$::env(FAULT_PIN)"
}
write_db $::env(FAULT_OUT)
puts "fault: $::env(FAULT_OUT) written"
