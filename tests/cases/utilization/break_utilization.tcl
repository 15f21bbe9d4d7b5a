read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# CORE CUT TO ITS SOUTH HALF
# The cells and macros stay where they are, so utilization roughly doubles.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]

write_db $::env(STAGE_OUTPUT)
