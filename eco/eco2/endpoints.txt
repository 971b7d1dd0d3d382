# Endpoints of ECO 2: the S7 registers of lost, round_lost and the loss flags,
# and wd_in of both connection-state macros
u_sample_arith.s7_word[66]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[66]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[66]
u_sample_arith.s7_word[67]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[67]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[67]
u_sample_arith.s7_word[68]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[68]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[68]
u_sample_arith.s7_word[69]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[69]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[69]
u_sample_arith.s7_word[70]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[70]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[70]
u_sample_arith.s7_word[71]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[71]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[71]
u_sample_arith.s7_word[72]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[72]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[72]
u_sample_arith.s7_word[73]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[73]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[73]
u_sample_arith.s7_word[74]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[74]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[74]
u_sample_arith.s7_word[75]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[75]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[75]
u_sample_arith.s7_word[76]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[76]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[76]
u_sample_arith.s7_word[77]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[77]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[77]
u_sample_arith.s7_word[78]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[78]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[78]
u_sample_arith.s7_word[105]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[105]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[105]
u_sample_arith.s7_word[106]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[106]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[106]
u_sample_arith.s7_word[107]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[107]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[107]
u_sample_arith.s7_word[108]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[108]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[108]
u_sample_arith.s7_word[109]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[109]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[109]
u_sample_arith.s7_word[110]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[110]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[110]
u_sample_arith.s7_word[111]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[111]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[111]
u_sample_arith.s7_word[112]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[112]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[112]
u_sample_arith.s7_word[113]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[113]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[113]
u_sample_arith.s7_word[114]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[114]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[114]
u_sample_arith.s7_word[115]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[115]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[115]
u_sample_arith.s7_word[116]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[116]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[116]
u_sample_arith.s7_word[117]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[117]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[117]
u_sample_arith.s7_word[118]$_DFF_P_/D
u_sample_arith.u_conn_state.u_copy0.u_macro/wd_in[118]
u_sample_arith.u_conn_state.u_copy1.u_macro/wd_in[118]
u_sample_arith.s7_loss_round$_DFF_P_/D
