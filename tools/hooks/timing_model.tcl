# Block timing model

# Write the loaded corner's view as one cell named after the block
write_timing_model -library_name ${design}_$view_corner -cell_name $design $timing_model_file
