# Block abstract

# Write the abstract with each used layer blocked over the die
# Only the pins stay open, so the top routes over the partition on M7 and
# above alone.
write_abstract_lef -bloat_occupied_layers $abstract_file
