# Scan inputs of a chain wired in order from its first net; returns the last flop's output net
proc scan_link {block previous order} {
  foreach inst $order {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
  }
  return $previous
}
