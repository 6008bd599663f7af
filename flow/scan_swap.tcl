source [file dirname [info script]]/settings.tcl
load_stage floorplan ${design_name}_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> tag]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            error "[$inst getName] is a $master_name, which has no scan twin here"
        }
        continue
    }

    # the twin has two more pins, so the cell is replaced rather than swapped
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$tag] ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan swap: $swapped flops replaced by SDFHx1"

save_stage scan ${design_name}_scan
