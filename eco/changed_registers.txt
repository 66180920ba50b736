# Registers of the status path that the change may alter where random values rarely
# reach: a register write acknowledged for address 0x02 is a configuration word, masked
# by another STATUS_MASK bit than the error word it was. Each is compared by a proof.
u_packet_parser.u_status.event_held*
u_status_sender.lost
