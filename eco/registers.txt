# Registers of the base whose next state the change alters
u_ring.core_read_data[3]
u_ring.frame_data[0]
u_ring.frame_data[1]
