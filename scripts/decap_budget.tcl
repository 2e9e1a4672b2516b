# Rows, banks, cells and net connections of a routed pastel_ppf, written as tables for scripts/decap_budget.py
#
# Run by scripts/decap_budget.py in the place-and-route tool, with DATABASE (.odb, or .def with the LEF files in
# LEFS), DECAP_CELLS and OUT (a folder) set.

if {[file extension $::env(DATABASE)] eq ".def"} {
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $::env(DATABASE)
} else {
    read_db $::env(DATABASE)
}

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(OUT)

proc box {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Layout
set file [open $out/layout.tsv w]
puts $file [join [list dbu [$block getDbUnitsPerMicron]] \t]
puts $file [join [list core {*}[box [$block getCoreArea]]] \t]
foreach row [$block getRows] {
    set site [$row getSite]
    puts $file [join [list row [$row getName] [$site getWidth] [$row getSiteCount] {*}[box [$row getBBox]]] \t]
}
close $file

# Masters in use, and the decap cells whether in use or not
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] 1 }
foreach name $::env(DECAP_CELLS) { dict set masters $name 1 }
set file [open $out/masters.tsv w]
foreach name [dict keys $masters] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "decap budget: the database has no master $name" }
    puts $file [join [list $name [$master getType] [$master getWidth] [$master getHeight]] \t]
}
close $file

# Instances
set file [open $out/cells.tsv w]
foreach inst [$block getInsts] {
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] {*}[box [$inst getBBox]]] \t]
}
close $file

# Connections of every signal net. A macro pin is placed at its own shapes, since a bank is far larger than the
# distance from its pins to the rows.
set file [open $out/terms.tsv w]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set name [$net getName]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set where {}
        if {[[$inst getMaster] isBlock]} {
            set rect [$term getBBox]
            set where [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        }
        puts $file [join [list $name $type [$inst getName] [[$term getMTerm] getName] [$term getIoType] {*}$where] \t]
    }
    foreach term [$net getBTerms] {
        puts $file [join [list $name $type {} [$term getName] [$term getIoType]] \t]
    }
}
close $file
puts "decap budget: tables written"
