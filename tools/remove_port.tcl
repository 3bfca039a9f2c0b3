# tclsh tools/remove_port.tcl IN.v OUT.v PORT
# Turns an output port of the first module into an inner wire, for a copy of
# a netlist that is compared with a reference lacking that port.
lassign $argv source target port

set file [open $source]
set text [read $file]
close $file

# PORT LIST
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> list]} {
    puts stderr "remove_port: no module header in $source"
    exit 1
}
lassign $list first last
set ports [string range $text $first $last]
set kept [lsearch -all -inline -not -exact [lmap name [split $ports ,] {string trim $name}] $port]
if {[llength $kept] == [llength [split $ports ,]]} {
    puts stderr "remove_port: $port is not in the port list of $source"
    exit 1
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# DECLARATION
set pattern "(\\m)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)"
if {[regsub $pattern $text {\1wire\2} text] != 1} {
    puts stderr "remove_port: no single output declaration of $port in $source"
    exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
