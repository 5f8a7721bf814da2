# Spare groups in pictures

# Hide the placed cells and mark those of the spare groups, and give the number of groups.
proc highlight_spares {group} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_\d+)_} [$inst getName] -> name]} {
            gui::highlight_inst [$inst getName] $group
            dict set groups $name 1
        }
    }
    puts "image: [dict size $groups] spare groups"
    return [dict size $groups]
}
