# Both ties of every metal revision bit are kept, with their nets, before dead logic is removed.
# One tie of each bit has no load by design, and it is the one that a metal-only change connects.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    incr kept
}
if {$kept == 0} {
    utl::error FLW 981 "No metal revision cell in the netlist."
}
utl::info FLW 982 "$kept metal revision cells kept."
