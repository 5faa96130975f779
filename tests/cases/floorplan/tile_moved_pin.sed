# Tile layout with psum_out_data[5] moved off its north twin's x
/^    - psum_out_data\[5\] /,/FIXED/ s/FIXED ( [0-9]* \([0-9]*\) )/FIXED ( 1212 \1 )/
