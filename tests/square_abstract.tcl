# Abstract with a square footprint

# Write the router's abstract of the final database as it comes, every layer blocked over the
# whole bounding box, notch included
read_db $::env(RESULTS)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
puts "square_abstract: wrote $::env(ABSTRACT_FILE)"
