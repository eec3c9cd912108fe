# object queries are wrapped while the sdc is read, so that a pattern
# matching nothing stops the flow instead of passing as a warning
set sdc_misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {[lsearch -exact $args -quiet] >= 0 || [lsearch -glob $args -of_object*] >= 0} {
      return $found
    }
    if {[llength $args] == 0 || [string match -* $patterns]} {
      return $found
    }
    foreach pattern $patterns {
      if {[llength [sdc_QUERY -quiet {*}$options $pattern]] == 0} {
        lappend ::sdc_misses "QUERY $pattern in $::sdc_file"
      }
    }
    return $found
  }]
}
foreach mode $modes {
  set sdc_file $sdc_files($mode)
  read_sdc -mode $mode $sdc_file
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename sdc_$query $query
}
if {[llength $sdc_misses] > 0} {
  foreach miss $sdc_misses { puts "sdc: no match for $miss" }
  error "[llength $sdc_misses] constraint patterns match nothing"
}
