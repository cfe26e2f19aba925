# A copy of a timing view in which the delay tables of one pin's arcs are scaled by a factor, or in
# which that pin has no arcs at all.
if {[llength $argv] != 4} {
    puts stderr "usage: tclsh one_port.tcl VIEW COPY PIN FACTOR|drop"
    exit 1
}
lassign $argv path copy pin action
set in [open $path]
set lines [split [read $in] \n]
close $in

# Braces are counted to find the end of the pin's group and of each of its timing groups.
set depth 0
set pin_depth -1
set timing_depth -1
set table 0
set changed 0
set kept {}
foreach line $lines {
    if {$pin_depth < 0 && [string trim $line] eq "pin(\"$pin\") \{"} {
        set pin_depth $depth
    }
    set skip 0
    if {$pin_depth >= 0} {
        if {$action eq "drop"} {
            if {$timing_depth < 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
                set timing_depth $depth
                incr changed
            }
            set skip [expr {$timing_depth >= 0}]
        } else {
            if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
                set table 1
            }
            if {$table && [regexp {^\s*(values\s*\(|")} $line]} {
                set line [subst -nobackslashes -novariables [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} \
                    $line "\[format %.6g \[expr {& * $action}\]\]"]]
                if {[string first ")" $line] >= 0} {
                    set table 0
                    incr changed
                }
            }
        }
    }
    set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth == $timing_depth} {
        set timing_depth -1
    }
    if {$pin_depth >= 0 && $depth == $pin_depth} {
        set pin_depth -1
    }
    if {!$skip} {
        lappend kept $line
    }
}
if {$changed == 0} {
    puts stderr "no arc of $pin in $path"
    exit 1
}
set out [open $copy w]
puts -nonewline $out [join $kept \n]
close $out
puts "[expr {$action eq "drop" ? "dropped $changed arcs" : "scaled $changed delay tables by $action"}] of $pin in $path into $copy"
