# A depth macro turned by 90 degrees, its rows kept, and signal routing allowed up to M8
set turned [[ord::get_db_block] findInst {u_depth.g_slice[0].u_slice.u_depth_ram.u_macro}]
$turned setPlacementStatus PLACED
$turned setOrient R90
set signal_layers M2-M8
