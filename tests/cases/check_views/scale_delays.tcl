# A copy of a timing view with every delay table, clock tree arcs included, scaled by a factor.
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scale_delays.tcl VIEW COPY FACTOR"
    exit 1
}
lassign $argv path copy factor
set in [open $path]
set out [open $copy w]
set delay 0
set scaled 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set delay 1
    }
    if {$delay && [regexp {^\s*values\s*\(} $line]} {
        set line [subst -nobackslashes -novariables [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} \
            $line "\[format %.6g \[expr {& * $factor}\]\]"]]
        if {[string first ")" $line] >= 0} {
            set delay 0
            incr scaled
        }
    }
    puts $out $line
}
close $in
close $out
if {$scaled == 0} {
    puts stderr "no delay table in $path"
    exit 1
}
puts "scaled $scaled delay tables of $path by $factor into $copy"
