# Release 1.3's patch of the read data and response registers, in the spare cells' kinds
#
# The old next state of each changed register stays as it is and is only widened. At
# the start, a read of 0x0C4 is unmapped, so it loads rdata 0 and rresp SLVERR, and a
# read of ID loads bit 8 as 0. Each changed D pin therefore takes its old next state
# ORed with the new term (rdata[7:0], rdata[8]) or ANDed with its complement (rresp[1]),
# which is 0 at every other address. The load term is the slave's ar_held_q out of the
# clk_cfg reset, as the old logic loads rdata_q and rresp_q.
#
# The address register's bits [1:0] load as 0 but have no reset, and the RTL compares
# all twelve bits, so the decode takes them too.
#
# Leaves are a register's QN net (qn), which every scan flop of the kit has instead of
# Q, so each carries the complement of the register; the register's true value (q), an
# inverter's output on that net; and a register's present D net (d), the old next
# state. A leaf is tapped on the nearest net of that value whose wire can be routed
# again below M5, a buffered copy included. A gate's inputs follow its pins in order: A B for nand2 and
# nor2, A for inv and buf, A1 A2 B1 B2 for ao22, aoi22 and oai22.
#
# The old next state of rdata comes late, since ST_S and FREQ read the clk_core status
# copies with one clk_core period to the clk_cfg edge. Each gate on that leg is therefore
# pinned to its register, and with one AO22 a spare group, bits [7:4] take an OAI22 on
# the inverted old state (old | load & replaying) and bit 8 an AOI22 and an inverter.
# The status copies' outputs are on that leg too, so the patch taps them through a gate
# or buffer pinned beside each copy, which adds only a pin's load to the old path.
# Stream 0's copies stand farthest from the slave, so its flag gets a buffer as well.

set patch_gates {
  addr_hi_a      nand2 {qn:u_axi.raddr_q[11] qn:u_axi.raddr_q[10]}
  addr_hi_b      nand2 {qn:u_axi.raddr_q[9] qn:u_axi.raddr_q[8]}
  addr_hi        nor2  {addr_hi_a addr_hi_b}
  addr_lo_a      nand2 {qn:u_axi.raddr_q[1] qn:u_axi.raddr_q[0]}
  addr_lo_b      nand2 {qn:u_axi.raddr_q[5] qn:u_axi.raddr_q[4]}
  addr_lo        nor2  {addr_lo_a addr_lo_b}
  addr_mid_a     nand2 {addr_hi addr_lo}
  addr_bit3      inv   {qn:u_axi.raddr_q[3]}
  addr_mid       nor2  {addr_mid_a addr_bit3}
  load_n         nand2 {q:u_axi.ar_held_q q:u_cfg_reset_sync.stage2_n}
  load           inv   {load_n}
  addr_c0        nor2  {qn:u_axi.raddr_q[7] qn:u_axi.raddr_q[6]}
  addr_bit2      inv   {qn:u_axi.raddr_q[2]}
  st_all_a       nand2 {addr_mid addr_c0}
  st_all_b       nand2 {load addr_bit2}
  st_all_load_u  nor2  {st_all_a st_all_b}
  st_all_load    buf   {st_all_load_u}
  id_a           nand2 {qn:u_axi.raddr_q[7] qn:u_axi.raddr_q[6]}
  id_b           nand2 {qn:u_axi.raddr_q[2] load}
  id_low         nor2  {id_a id_b}
  rdata8_n       aoi22 {addr_mid id_low d:u_axi.rdata_q[8] d:u_axi.rdata_q[8]}
  rdata8         inv   {rdata8_n}
  flag0          nand2 {qn:u_status.overflow[0] qn:u_status.refused[0]}
  flag1          nand2 {qn:u_status.overflow[1] qn:u_status.refused[1]}
  flag2          nand2 {qn:u_status.overflow[2] qn:u_status.refused[2]}
  flag3          nand2 {qn:u_status.overflow[3] qn:u_status.refused[3]}
  flag0_b        buf   {flag0}
  rdata0         ao22  {st_all_load flag0_b d:u_axi.rdata_q[0] d:u_axi.rdata_q[0]}
  rdata1         ao22  {st_all_load flag1 d:u_axi.rdata_q[1] d:u_axi.rdata_q[1]}
  rdata2         ao22  {st_all_load flag2 d:u_axi.rdata_q[2] d:u_axi.rdata_q[2]}
  rdata3         ao22  {st_all_load flag3 d:u_axi.rdata_q[3] d:u_axi.rdata_q[3]}
  st_all_load_n  inv   {st_all_load}
  replaying0_n   buf   {qn:u_status.replaying[0]}
  replaying1_n   buf   {qn:u_status.replaying[1]}
  replaying2_n   buf   {qn:u_status.replaying[2]}
  replaying3_n   buf   {qn:u_status.replaying[3]}
  rdata4_old_n   inv   {d:u_axi.rdata_q[4]}
  rdata5_old_n   inv   {d:u_axi.rdata_q[5]}
  rdata6_old_n   inv   {d:u_axi.rdata_q[6]}
  rdata7_old_n   inv   {d:u_axi.rdata_q[7]}
  rdata4         oai22 {rdata4_old_n rdata4_old_n st_all_load_n replaying0_n}
  rdata5         oai22 {rdata5_old_n rdata5_old_n st_all_load_n replaying1_n}
  rdata6         oai22 {rdata6_old_n rdata6_old_n st_all_load_n replaying2_n}
  rdata7         oai22 {rdata7_old_n rdata7_old_n st_all_load_n replaying3_n}
  rresp_old_n    inv   {d:u_axi.rresp_q[1]}
  rresp1         nor2  {rresp_old_n st_all_load}
}

# Register D pins and the gate that now drives each
set patch_ends {
  u_axi.rdata_q[0] rdata0
  u_axi.rdata_q[1] rdata1
  u_axi.rdata_q[2] rdata2
  u_axi.rdata_q[3] rdata3
  u_axi.rdata_q[4] rdata4
  u_axi.rdata_q[5] rdata5
  u_axi.rdata_q[6] rdata6
  u_axi.rdata_q[7] rdata7
  u_axi.rdata_q[8] rdata8
  u_axi.rresp_q[1] rresp1
}

# Gates on the old next state's leg, placed nearest the register or leaf they serve
set patch_pinned {
  flag0 qn:u_status.overflow[0]
  flag0_b qn:u_status.overflow[0]
  flag1 qn:u_status.overflow[1]
  flag2 qn:u_status.overflow[2]
  flag3 qn:u_status.overflow[3]
  replaying0_n qn:u_status.replaying[0]
  replaying1_n qn:u_status.replaying[1]
  replaying2_n qn:u_status.replaying[2]
  replaying3_n qn:u_status.replaying[3]
  rdata0 u_axi.rdata_q[0]
  rdata1 u_axi.rdata_q[1]
  rdata2 u_axi.rdata_q[2]
  rdata3 u_axi.rdata_q[3]
  rdata4 u_axi.rdata_q[4]
  rdata5 u_axi.rdata_q[5]
  rdata6 u_axi.rdata_q[6]
  rdata7 u_axi.rdata_q[7]
  rdata4_old_n u_axi.rdata_q[4]
  rdata5_old_n u_axi.rdata_q[5]
  rdata6_old_n u_axi.rdata_q[6]
  rdata7_old_n u_axi.rdata_q[7]
  rdata8_n u_axi.rdata_q[8]
  rdata8 u_axi.rdata_q[8]
}
