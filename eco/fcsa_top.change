# HELD FIRST BEAT
# The other ports' flags are low while the stream may hold a first beat.
u_tx_steer.emu_tx_port_ready[*]
