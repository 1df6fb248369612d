_001047_ _001125_ _001164_ _002004_ _002005_ _002052_ _002053_ _002117_ _002197_ _002200_ _002277_ _002293_ _002296_ _002425_ _008502_ _008504_ _008957_ _008959_ _009679_ _009742_ _010066_ _010455_ _010547_ _010713_ _010844_ _010911_ _010913_ _011301_ _011694_ _012472_ _012795_ _012862_ _012864_ _013644_ _014032_ _014417_ _014744_ _015134_ _015136_ _015201_ _015202_ _015526_ _015592_ _015594_ _015914_ _016307_ _016371_ _016694_ _016696_ _016762_ _017154_ _017826_ _018080_ _018237_ _018239_ _018240_ _019907_ _020078_ _020171_ _020263_ _020487_ _020555_ _020754_ _020847_ _021135_ _021301_ _021320_ _021333_ _021336_ _021341_ _021563_ _022907_ _023650_ _023788_ _023884_ _024028_ _024175_ _025441_ _025596_ _025978_ _026496_ _026624_ _050681_ _050723_ _050739_ _051277_ _051281_ _051282_ _051283_ _051284_ _051285_ _051314_ _052426_ _052428_ _056063_ _056073_ _056145_ _056206_ _056209_ _056211_ _056213_ _056215_ _056219_ _056228_ _056236_ _056240_ _056246_ _056247_ _056248_ _056250_ _056251_ _056253_ _056255_ _056256_ _056257_ _056263_ _056265_ _056266_ _056269_ _056270_ _056273_ _056274_ _056279_ _056280_ _056296_ _056298_ _056299_ _056300_ _056309_ _056320_ _056324_ _056325_ _056349_ _056355_ _056360_ _056361_ _056362_ _056374_ _056386_ _056405_ _056413_ _056425_ _056426_ _056430_ _056432_ _056438_ _056444_ _056445_ _056451_ _056463_ _056508_ _056515_ _056529_ _056535_ _057626_ _058100_ _058362_ _058363_ _058776_ _058777_ _077478_ _077479_ _077480_ gate_enable_buffer_net_1270 gate_enable_buffer_net_1344 gate_enable_buffer_net_405 gate_enable_buffer_net_440 gate_enable_buffer_net_548 gate_enable_buffer_net_717 gate_enable_buffer_net_851 gate_enable_buffer_net_856 gate_scan_buffer_net_118 gate_scan_buffer_net_127 gate_scan_buffer_net_186 gate_scan_buffer_net_268 gate_scan_buffer_net_320 gate_scan_buffer_net_521 gate_scan_buffer_net_551 {issue_payload\[32\]} net12221 net12222 net12246 net12247 net12384 net12691 net12744 net12760 net13189 net13225 net13343 net13344 net14133 net14141 net14169 net14189 net14190 net14191 net14209 net14217 net15106 net15463 net15498 net15499 net15514 net15624 net15738 net15801 net15826 net15827 net15833 net15862 net15949 net15962 net16009 net16010 net16106 net16127 net16145 net16404 net16420 net16427 net16437 net16442 net16454 net16809 net16812 net16836 net17188 net17227 net17395 net17648 net17754 net19766 net19992 net20498 {u_cq.g_slot\[20\].payload_clock_13} {u_icache.u_return.g_stage\[1\].payload_q\[79\]} {u_icache.u_return.g_stage\[1\].stage_clk_22} {u_icache.u_return.g_stage\[2\].payload_q\[79\]} {u_qfe.e0_u_q\[71\]} {u_qfe.e0_v_q\[44\]} {u_qfe.e0_v_q\[47\]} {u_qfe.e0_v_q\[67\]} {u_qfe.e0_v_q\[71\]} {u_qfe.e0_v_q\[95\]} {u_qfe.lane_next\[5\]}
