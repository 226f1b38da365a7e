# The clk_mem divider gate moves from mid-north to the south-west corner of the core.
/^ *- u_clock_reset\.u_mem_divider\.u_icg / s/+ PLACED ( [0-9-]* [0-9-]* ) [NSEWF]* ;/+ PLACED ( 5000 5130 ) N ;/
