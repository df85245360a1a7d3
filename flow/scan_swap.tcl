source flow/settings.tcl
set previous_stage floorplan
source flow/open.tcl

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# each plain flop becomes a mux-D scan flop of the same name and connections, with its shift enable on scan_en
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $plain_flops} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SCD] eq "NULL" && [$master getName] ne $clock_gate_cell && ![$master isBlock]} {
        error "scan swap: [$inst getName] ([$master getName]) is a register that is no scan flop"
    }
}

write_db $build_dir/scan.odb
write_def $build_dir/scan.def
