# Drops the parameters that gatesyn writes on black boxes, where each equals the module's default:
# tclsh tools/box_parameters.tcl NETLIST MODULE SOURCE. Timers and layout tools refuse such instances.
# A module without parameters has no default to match, so any parameter on its instances fails.
lassign $argv netlist module source

set file [open $source]
set text [read $file]
close $file
if {![regexp "module\\s+$module\\M" $text]} {
  puts stderr "box_parameters: no module $module in $source"
  exit 1
}
set header ""
regexp "module\\s+$module\\s*#\\((.*?)\\)\\s*\\(" $text -> header
set defaults [dict create]
foreach {- name value} [regexp -all -inline {parameter\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*(\d+)} $header] {
  dict set defaults $name $value
}

set file [open $netlist]
set text [read $file]
close $file
set count 0
foreach match [regexp -all -inline -indices "$module\\s+#\\(\[^;\]*?\\)\\)\\s+" $text] {
  set words [string range $text {*}$match]
  foreach {- name base digits} [regexp -all -inline {\.(\w+)\(\s*(?:\d+'s?([hdb]))?([0-9a-fA-F]+)\s*\)} $words] {
    set value [scan $digits [dict get {h %x d %d b %b "" %d} $base]]
    if {![dict exists $defaults $name]} {
      puts stderr "box_parameters: $module takes $name = $value in $netlist, but has no such parameter"
      exit 1
    }
    if {[dict get $defaults $name] != $value} {
      puts stderr "box_parameters: $module takes $name = $value in $netlist, not its default"
      exit 1
    }
  }
  incr count
}
regsub -all "$module\\s+#\\(\[^;\]*?\\)\\)\\s+" $text "$module " result
set file [open $netlist w]
puts -nonewline $file $result
close $file
puts "box_parameters: $count instances of $module in $netlist written without parameters"
