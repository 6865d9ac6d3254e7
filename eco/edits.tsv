# edit	kind	pins	spare	count	reason
1	hold	gen_lane[8].u_lane.slope_a[0]$_DFF_P_/D	BUFx2	1	weakest hold at FF, +8.2 ps from gen_lane[8].u_lane.x_a[0]
2	hold	u_packer.assembly[79]$_DFF_P_/SI	BUFx2	1	shift path, +9.0 ps from u_packer.assembly[10]
3	hold	u_packer.assembly[3]$_DFF_P_/SI	BUFx2	1	shift path, +10.0 ps from u_packer.m_data[241]
4	hold	u_loader.beat_data[19]$_DFF_P_/D	BUFx2	1	port path, +10.0 ps from t_data[19]
5	hold	u_packer.assembly[232]$_DFF_P_/SI	BUFx2	1	shift path, +10.5 ps from u_packer.assembly[59]
6	hold	u_packer.assembly[177]$_DFF_P_/SI	BUFx2	1	shift path, +10.6 ps from u_packer.assembly[202]
7	hold	gen_lane[4].u_lane.slope_fy[2]$_DFF_P_/SI	BUFx2	1	port path, +10.6 ps from scan_in[18]
8	isolate	gen_lane[2].u_lane.slope_a[9]$_DFF_P_/SI,_073360_/B,_073356_/A,_073296_/A	BUFx2	1	worst setup at SS, +20.0 ps: the four other loads of gen_lane[2].u_lane.slope_a[8] leave the critical net
