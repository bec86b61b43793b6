# ----------------------------------------------------------------------------
# eqcheck_netlist.tcl : netlist copy without the scan outputs
# ----------------------------------------------------------------------------

# Usage: tclsh tools/eqcheck_netlist.tcl NETLIST TOP PORT COPY
#
# The port leaves the top module's port list and becomes a wire, so that
# eqcheck compares the outputs that the RTL defines.

lassign $argv netlist top port copy

set channel [open $netlist r]
set text [read $channel]
close $channel

set header_expression "(?:^|\\n)module\\s+\\\\?$top\\s*\\((\[^;\]*)\\);"
if {![regexp -indices $header_expression $text -> ports]} {
  puts stderr "eqcheck_netlist: no module $top in $netlist"
  exit 1
}
set port_list [string range $text {*}$ports]
set names [lmap name [split $port_list ","] {string trim $name}]
if {[lsearch -exact $names $port] < 0} {
  puts stderr "eqcheck_netlist: module $top has no port $port"
  exit 1
}
set names [lsearch -all -inline -not -exact $names $port]
set text [string replace $text {*}$ports [join $names ", "]]

set declaration "(\\n\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)"
if {[regsub $declaration $text {\1wire\2} text] != 1} {
  puts stderr "eqcheck_netlist: no output declaration of $port in $netlist"
  exit 1
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
