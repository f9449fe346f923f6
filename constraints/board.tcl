# Board drive and load

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with the 5 pF board net, in pF as the libraries count
set_load 5.0 [all_outputs]
