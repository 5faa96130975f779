# Tile layout with the keep-out back at its place before the thermal estimate
/^BLOCKAGES/,/^END BLOCKAGES/ s/RECT ( [0-9]* [0-9]* ) ( [0-9]* [0-9]* )/RECT ( 76950 6210 ) ( 86994 16470 )/
