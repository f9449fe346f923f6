# SPI port

set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]

# The SPI inputs are asynchronous and each enters its own synchronizer in clk. Bounding them to one
# core period keeps their relative skew under one sample, and their hold checks mean nothing.
# The zero input delay against clk only gives the synchronizers' first stages a clock, so that
# OpenSTA counts them as constrained. The bound below replaces its setup check.
set_input_delay -clock clk 0.0 $spi_inputs
set_max_delay -ignore_clock_latency -from $spi_inputs $core_period
set_false_path -hold -from $spi_inputs

# spi_miso has no clock on the board. The host samples it on the next rising spi_sclk, at least
# four core cycles after the falling edge that changes it. Synchronizer, edge detect and the miso
# register take three of them, which leaves one core period from the register to the pin. Clock
# latency is ignored because it delays the sampling of spi_sclk by the same amount.
set_max_delay -ignore_clock_latency -to [get_ports spi_miso] $core_period
