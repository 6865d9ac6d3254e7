# edit	kind	pins	spare	count	reason
# base sha256 c69d9cb9eb07c2a2a1cdc857188d212c081de9bbe05c246b1955642aaf372537
# Every hold endpoint under +13.0 ps at FF in this base (make eco-candidates) takes one spare
# buffer, so that the result holds +12 ps with 1 ps for the rerouting and for sign-off's
# extraction. The worst setup path (+20.1 ps, gen_lane[3].u_lane.transport_difference_1[2]
# to x_b[11]) takes no edit: moving four of the QN's seven loads behind the nearest spare
# BUFx2 made it +15.0 ps in a trial, because the spare's wire loads the QN more than the
# four pins did. The hold edits alone made lane 5's path (gen_lane[5].u_lane.
# transport_difference_0[10] to x_a[17], +20.2 ps in this base) +19.4 ps in a trial, by the
# coupling of their new wires beside it, and edit 48 takes it to +20.4 ps. The path's start
# flop drives a net on M5, which no edit may touch, so the edit takes three loads with room
# off the net of _086296_ (M3, four loads), one of the path's later nets.
1	hold	u_packer.assembly[79]$_DFF_P_/SI	BUFx2	1	shift path, +7.6 ps at FF from u_packer.assembly[10]
2	hold	gen_lane[8].u_lane.slope_a[0]$_DFF_P_/D	BUFx2	1	data path, +9.5 ps at FF from gen_lane[8].u_lane.x_a[0]
3	hold	u_packer.assembly[3]$_DFF_P_/SI	BUFx2	1	shift path, +9.9 ps at FF from u_packer.m_data[241]
4	hold	u_ring.gen_status[1].gen_sync.u_status_sync.u_stage_second/D	BUFx2	1	data path, +10.0 ps at FF from u_ring.gen_status[1].gen_sync.u_status_sync.u_stage_first
5	hold	u_loader.beat_data[25]$_DFF_P_/D	BUFx2	1	port path, +10.1 ps at FF from t_data[25]
6	hold	u_loader.beat_data[29]$_DFF_P_/D	BUFx2	1	port path, +10.3 ps at FF from t_data[29]
7	hold	u_ring.chain_configuration[13]$_DFF_P_/SI	BUFx2	1	port path, +10.4 ps at FF from scan_in[31]
8	hold	u_packer.assembly[232]$_DFF_P_/SI	BUFx2	1	shift path, +10.5 ps at FF from u_packer.assembly[59]
9	hold	gen_lane[4].u_lane.slope_fy[2]$_DFF_P_/SI	BUFx2	1	port path, +10.6 ps at FF from scan_in[18]
10	hold	u_packer.assembly[177]$_DFF_P_/SI	BUFx2	1	shift path, +10.8 ps at FF from u_packer.assembly[202]
11	hold	u_loader.beat_data[28]$_DFF_P_/D	BUFx2	1	port path, +10.9 ps at FF from t_data[28]
12	hold	u_packer.assembly[161]$_DFF_P_/SI	BUFx2	1	shift path, +11.0 ps at FF from u_packer.assembly[65]
13	hold	u_input.sample[224]$_DFF_P_/SI	BUFx2	1	port path, +11.1 ps at FF from scan_in[3]
14	hold	gen_bank[1].u_bank.corner[36]$_DFF_P_/SI	BUFx2	1	port path, +11.2 ps at FF from scan_in[14]
15	hold	u_packer.assembly[91]$_DFF_P_/SI	BUFx2	1	shift path, +11.2 ps at FF from u_packer.assembly[171]
16	hold	u_packer.assembly[147]$_DFF_P_/SI	BUFx2	1	shift path, +11.2 ps at FF from u_packer.assembly[45]
17	hold	u_packer.m_data[244]$_DFF_P_/D	BUFx2	1	data path, +11.4 ps at FF from u_packer.assembly[244]
18	hold	u_packer.m_data[20]$_DFF_P_/D	BUFx2	1	data path, +11.4 ps at FF from u_packer.assembly[20]
19	hold	u_loader.beat_data[19]$_DFF_P_/D	BUFx2	1	port path, +11.6 ps at FF from t_data[19]
20	hold	gen_lane[6].u_lane.coefficient[8]$_DFF_P_/SI	BUFx2	1	port path, +11.7 ps at FF from scan_in[22]
21	hold	u_packer.m_valid$_SDFF_PP0_/SI	BUFx2	1	shift path, +11.7 ps at FF from u_packer.assembly[234]
22	hold	u_core_reset_sync.u_stage_second/D	BUFx2	1	data path, +11.7 ps at FF from u_core_reset_sync.u_stage_first
23	hold	u_packer.m_data[28]$_DFF_P_/D	BUFx2	1	data path, +11.8 ps at FF from u_packer.assembly[28]
24	hold	u_packer.assembly[213]$_DFF_P_/SI	BUFx2	1	shift path, +11.9 ps at FF from u_packer.assembly[176]
25	hold	u_packer.m_data[19]$_DFF_P_/D	BUFx2	1	data path, +12.1 ps at FF from u_packer.assembly[19]
26	hold	u_packer.assembly_full$_SDFF_PP0_/SI	BUFx2	1	shift path, +12.1 ps at FF from u_packer.assembly[30]
27	hold	u_packer.m_data[51]$_DFF_P_/D	BUFx2	1	data path, +12.3 ps at FF from u_packer.assembly[51]
28	hold	u_packer.m_data[227]$_DFF_P_/D	BUFx2	1	data path, +12.3 ps at FF from u_packer.assembly[227]
29	hold	u_ring.u_acknowledge_sync.u_stage_second/D	BUFx2	1	data path, +12.3 ps at FF from u_ring.u_acknowledge_sync.u_stage_first
30	hold	u_ring.gen_status[6].gen_sync.u_status_sync.u_stage_second/D	BUFx2	1	data path, +12.4 ps at FF from u_ring.gen_status[6].gen_sync.u_status_sync.u_stage_first
31	hold	u_packer.m_data[49]$_DFF_P_/D	BUFx2	1	data path, +12.4 ps at FF from u_packer.assembly[49]
32	hold	u_ring.gen_status[7].gen_sync.u_status_sync.u_stage_second/D	BUFx2	1	data path, +12.4 ps at FF from u_ring.gen_status[7].gen_sync.u_status_sync.u_stage_first
33	hold	u_ring.gen_status[3].gen_sync.u_status_sync.u_stage_second/D	BUFx2	1	data path, +12.5 ps at FF from u_ring.gen_status[3].gen_sync.u_status_sync.u_stage_first
34	hold	u_ring.gen_status[4].gen_sync.u_status_sync.u_stage_second/D	BUFx2	1	data path, +12.5 ps at FF from u_ring.gen_status[4].gen_sync.u_status_sync.u_stage_first
35	hold	u_loader.beat_data[22]$_DFF_P_/D	BUFx2	1	port path, +12.6 ps at FF from t_data[22]
36	hold	u_packer.m_data[176]$_DFF_P_/D	BUFx2	1	data path, +12.6 ps at FF from u_packer.assembly[176]
37	hold	u_packer.m_data[22]$_DFF_P_/D	BUFx2	1	data path, +12.6 ps at FF from u_packer.assembly[22]
38	hold	u_packer.m_data[234]$_DFF_P_/D	BUFx2	1	data path, +12.6 ps at FF from u_packer.assembly[234]
39	hold	u_packer.m_data[178]$_DFF_P_/D	BUFx2	1	data path, +12.7 ps at FF from u_packer.assembly[178]
40	hold	u_packer.m_data[207]$_DFF_P_/D	BUFx2	1	data path, +12.8 ps at FF from u_packer.assembly[207]
41	hold	u_packer.m_data[48]$_DFF_P_/D	BUFx2	1	data path, +12.8 ps at FF from u_packer.assembly[48]
42	hold	u_packer.m_data[226]$_DFF_P_/D	BUFx2	1	data path, +12.8 ps at FF from u_packer.assembly[226]
43	hold	u_packer.m_data[238]$_DFF_P_/D	BUFx2	1	data path, +12.9 ps at FF from u_packer.assembly[238]
44	hold	u_packer.m_data[242]$_DFF_P_/D	BUFx2	1	data path, +12.9 ps at FF from u_packer.assembly[242]
45	hold	gen_lane[6].u_lane.partial_valid$_SDFF_PP0_/SI	BUFx2	1	port path, +12.9 ps at FF from scan_in[20]
46	hold	u_packer.m_data[61]$_DFF_P_/D	BUFx2	1	data path, +12.9 ps at FF from u_packer.assembly[61]
47	hold	u_packer.m_data[56]$_DFF_P_/D	BUFx2	1	data path, +12.9 ps at FF from u_packer.assembly[56]
48	isolate	_088692_/B,_087347_/B,_086530_/B	BUFx2	1	setup, lane 5 path +20.2 ps at SS through _088693_/B; the loads moved have +83.0, +142.7 and +160.0 ps
