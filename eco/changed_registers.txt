# Registers whose next state release 1.3 changes: ID's layout revision in bit 8 and
# ST_ALL in bits [7:0] of the read data, and the response that 0x0C4 now gives
u_axi.rdata_q[0]
u_axi.rdata_q[1]
u_axi.rdata_q[2]
u_axi.rdata_q[3]
u_axi.rdata_q[4]
u_axi.rdata_q[5]
u_axi.rdata_q[6]
u_axi.rdata_q[7]
u_axi.rdata_q[8]
u_axi.rresp_q[1]
