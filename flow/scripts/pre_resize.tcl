# scan_en and other wide nets get buffer trees, which repair leaves out without a limit
set_max_fanout 16 [current_design]
