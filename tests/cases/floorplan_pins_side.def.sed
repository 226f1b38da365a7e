# mesh_req0_valid moves from the west edge to the south edge.
/^ *- mesh_req0_valid + NET/,/PLACED/ s/+ PLACED ( [0-9-]* [0-9-]* ) [NSEWF]* ;/+ PLACED ( 20000 12 ) N ;/
