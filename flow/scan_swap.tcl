# ---------------------------------------------------------------
# scan_swap.tcl  Plain flops to scan flops before the floorplan
# ---------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and threshold, with
# its scan enable on scan_en. Synchronizer first stages stay plain, so
# that no chain passes through them. Until the chains are stitched after
# global placement, each scan input takes the flop's own data net, which
# keeps the flop's function whatever scan_en is. The swap comes before
# the outline is sized, so the starting utilization counts scan flops.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: no scan_en net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    if {[string match $::env(PBUF_SCAN_EXCLUDE) $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set data   [[$inst findITerm D]   getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN]  getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm D]   connect $data
    [$scan findITerm SI]  connect $data
    [$scan findITerm SE]  connect $scan_enable
    [$scan findITerm CLK] connect $clock
    if {$output ne "NULL"} {
        [$scan findITerm QN] connect $output
    }
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, $kept synchronizer first stages kept"
