# Writes a copy of a vle database that misses the Vt mix, utilization, pin side and outline targets
read_db $::env(GOOD_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Every second LVT or RVT cell to its SLVT twin
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
    }
    incr index
    if {$index % 2} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "$swapped cells swapped to SLVT"

# Bit 0 of the vertex link at nine tenths of the north edge
set bterm [$block findBTerm {vtx_in_data[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y1 [$box yMin]
set y2 [$box yMax]
odb::dbBPin_destroy $bpin
set die [$block getDieArea]
set x [expr {[$die xMin] + 9 * [$die dx] / 10}]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x $y1 [expr {$x + $width}] $y2
$pin setPlacementStatus PLACED

# Core cut to its southern half, four times as wide as high and twice as full
set core [$block getCoreArea]
set middle [expr {[$core yMin] + [$core dy] / 2}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
write_db $::env(BAD_DB)
