# Run from the repository root through make placement-top (PLACEMENT_DB names the database)
read_db $::env(DB)

# LEGALITY
# Overlaps, cells off their rows or sites, and cells outside the core stop the script.
check_placement -verbose
puts "placement: [llength [[ord::get_db_block] getInsts]] instances of $::env(DB) legal"
