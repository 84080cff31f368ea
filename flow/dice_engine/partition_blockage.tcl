# Partition routing blockage

# The engine's views come from the placed partition, whose obstructions start
# 1.06 um above its south edge, where the routed partition has wires. Block
# M1 to M6 over each partition whole, so that the engine crosses it on M7 only.
set tech [ord::get_db_tech]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    set box [$inst getBBox]
    foreach name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $name] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    incr count
}
puts "grt: M1 to M6 blocked over $count partitions"
