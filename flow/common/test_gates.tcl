# Clock gate test pins

# Tie the test pin of every inferred clock gate to test_mode
# Synthesis ties the test pin of the gates that it infers low, which would stop
# their registers in scan shift. The wrapper's own gates already use test_mode.
proc connect_gate_test_pins {test_port} {
  set block [ord::get_db_block]
  set test_net [[$block findBTerm $test_port] getNet]
  set connected 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$test_net getName]} {
      continue
    }
    if {$net ne "NULL"} {
      $test_pin disconnect
    }
    $test_pin connect $test_net
    incr connected
  }
  puts "scan: $connected clock gate test pins tied to $test_port"
  return $connected
}
