# Unchanged 1.0 nets whose wires the ECO's route removes and routes again.
# In earlier tries of the route, the detailed router stopped in its third
# pass with DRT-1231 (no access point) at a pin of each:
#   u_rx3.slot_q[24] SE (net6919, a scan-enable branch of 38 pins), first try
#   u_packet.readback_hold_q[1] SI (net8391, a scan link), first try
#   u_packet.read_header_pending_q SI (net8799, a scan link), second try
net6919
net8391
net8799
