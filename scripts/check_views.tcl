# Fieldfare constraints view, read back

source $::env(CHECK_SETTINGS)
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Read the view as a chip's timer would, in the libraries' units
read_sdc $::env(CHECK_SDC)

# Write it back as the sign-off writes what it read, with capacitance in fF
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(CHECK_OUT)
puts "Wrote $::env(CHECK_OUT)"
