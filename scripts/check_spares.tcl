source flow/settings.tcl

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc check {ok message} {
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

# PLACES
# Every spare of the list that the spares stage wrote stands where it put it, and no other
# instance is named as a spare.
set listed {}
set list [open $::env(SPARE_LIST)]
foreach line [split [string trim [read $list]] \n] {
    lassign $line name master x y orient
    dict set listed $name [list $master $x $y $orient]
}
close $list

set spares {}
set moved 0
set kinds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    dict set spares $name $inst
    set master [[$inst getMaster] getName]
    dict incr kinds $master
    lassign [$inst getLocation] x y
    set place [list $master [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] [$inst getOrient]]
    if {![dict exists $listed $name] || [dict get $listed $name] ne $place || [$inst getPlacementStatus] ne "FIRM"} {
        incr moved
        if {$moved <= 5} {
            puts "      $name is $place [$inst getPlacementStatus]"
        }
    }
}
set missing 0
foreach name [dict keys $listed] {
    if {![dict exists $spares $name]} {
        incr missing
        if {$missing <= 5} {
            puts "      $name is gone"
        }
    }
}
dict for {master count} $kinds {
    puts [format "spare %-18s %4d" $master $count]
}
check [expr {[dict size $listed] > 0 && $missing == 0}] "all [dict size $listed] listed spares are present ($missing are not)"
check [expr {$moved == 0}] "every spare keeps its master, place and fixed status ($moved do not)"

# TIES AND OUTPUTS
# Each input is held by a tie cell of its own cluster, each tie cell has at most the library's
# fanout limit of loads, and no output drives anything.
set untied 0
set driving 0
set overloaded 0
dict for {name inst} $spares {
    regexp {^(spare_[0-9]+_[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set tie ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set tie [[$other getInst] getName]
                    }
                }
            }
            if {![regexp "^${cluster}_tie(lo|hi)\[0-9\]+$" $tie]} {
                incr untied
                if {$untied <= 5} {
                    puts "      $name/[[$iterm getMTerm] getName] is not on a tie cell of its cluster"
                }
            }
        } elseif {[string match *_tie* $name]} {
            if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $spare_tie_fanout} {
                incr overloaded
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr driving
            if {$driving <= 5} {
                puts "      $name/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
}
check [expr {$untied == 0}] "every spare input is tied in its own cluster ($untied are not)"
check [expr {$overloaded == 0}] "every spare tie cell has at most $spare_tie_fanout loads ($overloaded do not)"
check [expr {$driving == 0}] "no spare output drives a net ($driving do)"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "spare cells: [dict size $spares], all checks passed"
