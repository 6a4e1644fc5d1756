# port nets
# The placement's timing repair can take a port's own net, ahead of or behind its port buffer, as
# the input of a gate that it adds or restructures, which leaves that gate on the port with no
# buffer between. Those loads move to the buffer's other side, which carries the same signal, and
# each port net is then kept out of later repairs.
set port_block [ord::get_db_block]
set moved 0
set kept 0
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set direction [$bterm getIoType]
  set buffer_prefix [expr {$direction eq "INPUT" ? "input" : "output"}]
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp "^${buffer_prefix}\\d+\$" [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set far_net ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal] != ($direction eq "INPUT") && [$iterm getSigType] eq "SIGNAL"} {
      set far_net [$iterm getNet]
    }
  }
  if {$far_net eq "" || $far_net eq "NULL"} {
    error "port buffer [$buffer getName] of [$bterm getName] has no net on its far side"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $far_net
      incr moved
    }
  }
  $net setDoNotTouch 1
  incr kept
}
puts "port nets: $kept kept, $moved loads moved behind their port buffers"
