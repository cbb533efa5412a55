# Registers of the top that the replay count adds or changes, by name without the flop kind
u_status.replays[0]
u_status.replays[1]
u_status.replays[2]
u_status.replays[3]
u_status.replays[4]
u_status.replays[5]
u_status.replays[6]
u_status.replays[7]
u_status.replays[8]
u_status.replays[9]
u_status.replays[10]
u_status.replays[11]
u_status.replays[12]
u_status.replays[13]
u_status.replays[14]
u_status.replays[15]
u_status.replays[16]
u_status.replays[17]
u_status.replays[18]
u_status.replays[19]
u_status.replays[20]
u_status.replays[21]
u_status.replays[22]
u_status.replays[23]
u_status.replays[24]
u_status.replays[25]
u_status.replays[26]
u_status.replays[27]
u_status.replays[28]
u_status.replays[29]
u_status.replays[30]
u_status.replays[31]
u_status.clear_q[0]
u_status.clear_q[1]
u_status.clear_q[2]
u_status.clear_q[3]
u_status.clear_qq[0]
u_status.clear_qq[1]
u_status.clear_qq[2]
u_status.clear_qq[3]
u_axi.rdata_q[16]
u_axi.rdata_q[17]
u_axi.rdata_q[18]
u_axi.rdata_q[19]
u_axi.rdata_q[20]
u_axi.rdata_q[21]
u_axi.rdata_q[22]
u_axi.rdata_q[23]
