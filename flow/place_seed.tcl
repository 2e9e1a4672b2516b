# Start of the first global placement from a seed placement of pastel_ppf
#
# PLACE_SEED_DEF is the first global placement of an earlier netlist of the design, made by this flow. Every
# register whose name it holds starts where the seed had it; the other cells are left unplaced, and the incremental
# global placement puts them among their placed neighbours before it spreads the cells, so the units start in the
# seed's arrangement. Registers keep the names of the RTL's signals from one netlist to the next; the logic
# between them does not, since synthesis numbers its gates anew in every module, unchanged ones included.

set block [ord::get_db_block]
set seed_file [open $::env(PLACE_SEED_DEF)]
set in_components 0
set seeded [dict create]
while {[gets $seed_file line] >= 0} {
    if {!$in_components} {
        if {[string match "COMPONENTS *" $line]} { set in_components 1 }
        continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    # The DEF writer gives each component on one line: - name master [+ SOURCE s] + PLACED ( x y ) orient ;
    if {![regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line \
            -> name status x y orient]} {
        if {[regexp {^\s*-\s} $line]} { error "place seed: unparsed component line: $line" }
        continue
    }
    if {$status eq "FIXED" || ![regexp {__(s?df|s?dlclkp)} $line]} continue
    dict set seeded $name [list $x $y $orient]
}
close $seed_file
if {!$in_components || ![dict size $seeded]} { error "place seed: no placed components in $::env(PLACE_SEED_DEF)" }

set placed 0
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {![regexp {__(s?df|s?dlclkp)} [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
        incr unplaced
        continue
    }
    # DEF escapes the hierarchy's brackets; the database keeps them as the netlist gave them
    set name [$inst getName]
    set key [string map {[ \\[ ] \\]} $name]
    if {[dict exists $seeded $key]} {
        lassign [dict get $seeded $key] x y orient
    } elseif {[dict exists $seeded $name]} {
        lassign [dict get $seeded $name] x y orient
    } else {
        $inst setPlacementStatus NONE
        incr unplaced
        continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
}
puts "place seed: [dict size $seeded] registers in the seed, $placed start at their seed places, $unplaced cells unplaced"
if {$placed < 0.9 * [dict size $seeded]} { error "place seed: under nine tenths of the seed's registers are in the design" }
