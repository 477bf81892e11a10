# ==========================================================================
# clock_split.tcl
# Separate the top's own clock sinks from the partitions
# ==========================================================================

# The partitions' registers are clocked a partition's insertion delay after
# their clock pins. The top's own registers and clock gates move behind one
# buffer at the clock pin, so that the tree gives them a subtree of its own
# and the delay ahead of it can be set after the tree.
set block      [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set buffer     [[ord::get_db] findMaster $::env(CLOCK_SPLIT_CELL)]

set core_clock [odb::dbNet_create $block clk_core]
$core_clock setSigType CLOCK
set split [odb::dbInst_create $block $buffer clock_core_split]

set moved 0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    $iterm disconnect
    $iterm connect $core_clock
    incr moved
}
[$split findITerm A] connect $clock_net
[$split findITerm Y] connect $core_clock

# Just inside the core, under the clock pin
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set core    [$block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set y [expr {[$core yMax] - 4 * $row_height}]
$split setLocation $x $y
$split setPlacementStatus PLACED
puts "Clock split: $moved top clock sinks behind clock_core_split"
