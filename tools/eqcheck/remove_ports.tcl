# Netlist less some outputs of its top, which stay as wires: tclsh remove_ports.tcl NETLIST TOP PORT..
lassign $argv netlist top
set ports [lrange $argv 2 end]
set file [open $netlist]
set text [read $file]
close $file

if {![regexp -indices "module\\s+[string map {\\ \\\\} $top]\\s*\\((\[^)\]*)\\)\\s*;" $text whole list]} {
  puts stderr "remove_ports: no module $top in $netlist"
  exit 1
}
set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
foreach port $ports {
  if {$port ni $names} {
    puts stderr "remove_ports: $top has no port $port"
    exit 1
  }
}
set kept [lmap name $names { if {$name in $ports} continue; set name }]
set header "module ${top}([join $kept {, }]);"
set body [string range $text [expr {[lindex $whole 1] + 1}] end]
foreach port $ports {
  set body [regsub -line "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+[string map {\\ \\\\ \[ \\\[ \] \\\]} $port]\\s*;" $body "\\1wire\\2 $port;"]
}
puts -nonewline "[string range $text 0 [expr {[lindex $whole 0] - 1}]]$header$body"
