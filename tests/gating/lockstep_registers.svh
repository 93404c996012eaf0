// path in blondin_sr, path in blondin_sr_r10
// Banks whose gate opens on their release 1.0 load condition, or on a wider
// one with the condition kept inside, so they hold the release's value at
// every edge.
`LOCKSTEP_REGISTER(u_feature_store.l2_columns, u_feature_store.l2_columns)
`LOCKSTEP_REGISTER(u_feature_store.l3_columns, u_feature_store.l3_columns)
`LOCKSTEP_REGISTER(u_regs.shadow_coeff,        u_regs.shadow_coeff)
`LOCKSTEP_REGISTER(u_regs.active_coeff,        u_regs.active_coeff)
`LOCKSTEP_REGISTER(u_bicubic.base_data,        u_bicubic.base_data)
`LOCKSTEP_REGISTER(u_window_gen.l1_win,        u_window_gen.l1_win)
`LOCKSTEP_REGISTER(u_output_store.column_base, u_output_store.column_base)
`LOCKSTEP_REGISTER(u_feature_store.f1_old_word,                       u_feature_store.f1_old_word)
`LOCKSTEP_REGISTER(u_feature_store.f1_mid_word,                       u_feature_store.f1_mid_word)
`LOCKSTEP_REGISTER(u_feature_store.f2_old_word,                       u_feature_store.f2_old_word)
`LOCKSTEP_REGISTER(u_feature_store.f2_mid_word,                       u_feature_store.f2_mid_word)
`LOCKSTEP_REGISTER(u_feature_store.a1_buffer[0],                      u_feature_store.a1_buffer[0])
`LOCKSTEP_REGISTER(u_feature_store.a1_buffer[1],                      u_feature_store.a1_buffer[1])
`LOCKSTEP_REGISTER(u_feature_store.a1_buffer[2],                      u_feature_store.a1_buffer[2])
`LOCKSTEP_REGISTER(u_feature_store.a1_buffer[3],                      u_feature_store.a1_buffer[3])
`LOCKSTEP_REGISTER(u_feature_store.a2_buffer[0],                      u_feature_store.a2_buffer[0])
`LOCKSTEP_REGISTER(u_feature_store.a2_buffer[1],                      u_feature_store.a2_buffer[1])
`LOCKSTEP_REGISTER(u_feature_store.a2_buffer[2],                      u_feature_store.a2_buffer[2])
`LOCKSTEP_REGISTER(u_feature_store.a2_buffer[3],                      u_feature_store.a2_buffer[3])
`LOCKSTEP_REGISTER(u_output_store.queue[0],                           u_output_store.queue[0])
`LOCKSTEP_REGISTER(u_output_store.queue[1],                           u_output_store.queue[1])
`LOCKSTEP_REGISTER(u_output_store.queue[2],                           u_output_store.queue[2])
`LOCKSTEP_REGISTER(u_output_store.queue[3],                           u_output_store.queue[3])
`LOCKSTEP_REGISTER(u_output_store.fifo[0],                            u_output_store.fifo[0])
`LOCKSTEP_REGISTER(u_output_store.fifo[1],                            u_output_store.fifo[1])
`LOCKSTEP_REGISTER(u_output_store.fifo[2],                            u_output_store.fifo[2])
`LOCKSTEP_REGISTER(u_output_store.fifo[3],                            u_output_store.fifo[3])
`LOCKSTEP_REGISTER(u_output_store.column_res,                         u_output_store.column_res)
`LOCKSTEP_REGISTER(u_output_store.pixel_tl,                           u_output_store.pixel_tl)
`LOCKSTEP_REGISTER(u_output_store.pixel_tr,                           u_output_store.pixel_tr)
`LOCKSTEP_REGISTER(u_output_store.pixel_bl,                           u_output_store.pixel_bl)
`LOCKSTEP_REGISTER(u_output_store.pixel_br,                           u_output_store.pixel_br)
`LOCKSTEP_REGISTER(u_output_store.even_part,                          u_output_store.even_part)
`LOCKSTEP_REGISTER(u_output_store.odd_part,                           u_output_store.odd_part)
`LOCKSTEP_REGISTER(u_output_store.even_word,                          u_output_store.even_word)
`LOCKSTEP_REGISTER(u_output_store.odd_word,                           u_output_store.odd_word)
`LOCKSTEP_REGISTER(u_output_store.write_addr,                         u_output_store.write_addr)
`LOCKSTEP_REGISTER(u_output_store.o0_wdata,                           u_output_store.o0_wdata)
`LOCKSTEP_REGISTER(u_output_store.o1_wdata,                           u_output_store.o1_wdata)
`LOCKSTEP_REGISTER(u_output_store.pending_base,                       u_output_store.pending_base)
`LOCKSTEP_REGISTER(u_output_store.pending_width,                      u_output_store.pending_width)
`LOCKSTEP_REGISTER(u_output_store.ring,                               u_output_store.ring)
`LOCKSTEP_REGISTER(u_output_store.write_base,                         u_output_store.write_base)
`LOCKSTEP_REGISTER(u_output_store.write_width,                        u_output_store.write_width)
`LOCKSTEP_REGISTER(u_output_store.even_width[0],                      u_output_store.even_width[0])
`LOCKSTEP_REGISTER(u_output_store.even_width[1],                      u_output_store.even_width[1])
`LOCKSTEP_REGISTER(u_output_store.even_base[0],                       u_output_store.even_base[0])
`LOCKSTEP_REGISTER(u_output_store.even_base[1],                       u_output_store.even_base[1])
`LOCKSTEP_REGISTER(u_output_store.even_gap[0],                        u_output_store.even_gap[0])
`LOCKSTEP_REGISTER(u_output_store.even_gap[1],                        u_output_store.even_gap[1])
`LOCKSTEP_REGISTER(u_output_store.even_first[0],                      u_output_store.even_first[0])
`LOCKSTEP_REGISTER(u_output_store.even_first[1],                      u_output_store.even_first[1])
`LOCKSTEP_REGISTER(u_output_store.odd_width,                          u_output_store.odd_width)
`LOCKSTEP_REGISTER(u_output_store.odd_base,                           u_output_store.odd_base)
`LOCKSTEP_REGISTER(u_output_store.send_base,                          u_output_store.send_base)
`LOCKSTEP_REGISTER(u_output_store.send_width,                         u_output_store.send_width)
`LOCKSTEP_REGISTER(u_output_store.send_first,                         u_output_store.send_first)
`LOCKSTEP_REGISTER(u_bicubic.vin_a,                                   u_bicubic.vin_a)
`LOCKSTEP_REGISTER(u_bicubic.vin_b,                                   u_bicubic.vin_b)
`LOCKSTEP_REGISTER(u_bicubic.vin_c,                                   u_bicubic.vin_c)
`LOCKSTEP_REGISTER(u_bicubic.vin_d,                                   u_bicubic.vin_d)
`LOCKSTEP_REGISTER(u_bicubic.vin_edge,                                u_bicubic.vin_edge)
`LOCKSTEP_REGISTER(u_bicubic.vin_first,                               u_bicubic.vin_first)
`LOCKSTEP_REGISTER(u_bicubic.vin_emit,                                u_bicubic.vin_emit)
`LOCKSTEP_REGISTER(u_bicubic.v1_c112,                                 u_bicubic.v1_c112)
`LOCKSTEP_REGISTER(u_bicubic.v1_b30,                                  u_bicubic.v1_b30)
`LOCKSTEP_REGISTER(u_bicubic.v1_bc,                                   u_bicubic.v1_bc)
`LOCKSTEP_REGISTER(u_bicubic.v1_a3,                                   u_bicubic.v1_a3)
`LOCKSTEP_REGISTER(u_bicubic.v1_d9,                                   u_bicubic.v1_d9)
`LOCKSTEP_REGISTER(u_bicubic.v1_edge,                                 u_bicubic.v1_edge)
`LOCKSTEP_REGISTER(u_bicubic.v1_down,                                 u_bicubic.v1_down)
`LOCKSTEP_REGISTER(u_bicubic.v2_plus,                                 u_bicubic.v2_plus)
`LOCKSTEP_REGISTER(u_bicubic.v2_minus,                                u_bicubic.v2_minus)
`LOCKSTEP_REGISTER(u_bicubic.v2_edge,                                 u_bicubic.v2_edge)
`LOCKSTEP_REGISTER(u_bicubic.v3_sum,                                  u_bicubic.v3_sum)
`LOCKSTEP_REGISTER(u_bicubic.v3_edge,                                 u_bicubic.v3_edge)
`LOCKSTEP_REGISTER(u_bicubic.v3_emit,                                 u_bicubic.v3_emit)
`LOCKSTEP_REGISTER(u_bicubic.up0,                                     u_bicubic.up0)
`LOCKSTEP_REGISTER(u_bicubic.up4,                                     u_bicubic.up4)
`LOCKSTEP_REGISTER(u_bicubic.down0,                                   u_bicubic.down0)
`LOCKSTEP_REGISTER(u_bicubic.down4,                                   u_bicubic.down4)
`LOCKSTEP_REGISTER(u_bicubic.hin_a,                                   u_bicubic.hin_a)
`LOCKSTEP_REGISTER(u_bicubic.hin_d,                                   u_bicubic.hin_d)
`LOCKSTEP_REGISTER(u_bicubic.hin_phase,                               u_bicubic.hin_phase)
`LOCKSTEP_REGISTER(u_bicubic.h1_c112,                                 u_bicubic.h1_c112)
`LOCKSTEP_REGISTER(u_bicubic.h1_d9,                                   u_bicubic.h1_d9)
`LOCKSTEP_REGISTER(u_bicubic.h2_plus,                                 u_bicubic.h2_plus)
`LOCKSTEP_REGISTER(u_bicubic.h2_minus,                                u_bicubic.h2_minus)
`LOCKSTEP_REGISTER(u_bicubic.h3_sum,                                  u_bicubic.h3_sum)
`LOCKSTEP_REGISTER(u_bicubic.h3_phase,                                u_bicubic.h3_phase)
`LOCKSTEP_REGISTER(u_window_gen.upper_cur,                            u_window_gen.upper_cur)
`LOCKSTEP_REGISTER(u_window_gen.upper_prev,                           u_window_gen.upper_prev)
`LOCKSTEP_REGISTER(u_window_gen.middle_cur,                           u_window_gen.middle_cur)
`LOCKSTEP_REGISTER(u_window_gen.middle_prev,                          u_window_gen.middle_prev)
`LOCKSTEP_REGISTER(u_window_gen.pixel_s0,                             u_window_gen.pixel_s0)
`LOCKSTEP_REGISTER(u_window_gen.pixel_s2,                             u_window_gen.pixel_s2)
`LOCKSTEP_REGISTER(u_window_gen.l1_win_row,                           u_window_gen.l1_win_row)
`LOCKSTEP_REGISTER(u_window_gen.l1_win_col,                           u_window_gen.l1_win_col)
`LOCKSTEP_REGISTER(u_window_gen.tap0,                                 u_window_gen.tap0)
`LOCKSTEP_REGISTER(u_window_gen.tap1,                                 u_window_gen.tap1)
`LOCKSTEP_REGISTER(u_window_gen.tap2,                                 u_window_gen.tap2)
`LOCKSTEP_REGISTER(u_window_gen.tap3,                                 u_window_gen.tap3)
`LOCKSTEP_REGISTER(u_window_gen.tap4,                                 u_window_gen.tap4)
`LOCKSTEP_REGISTER(u_window_gen.bic_pixels,                           u_window_gen.bic_pixels)
`LOCKSTEP_REGISTER(u_window_gen.bic_first,                            u_window_gen.bic_first)
`LOCKSTEP_REGISTER(u_window_gen.bic_edge,                             u_window_gen.bic_edge)
`LOCKSTEP_REGISTER(u_window_gen.bic_emit,                             u_window_gen.bic_emit)
`LOCKSTEP_REGISTER(u_regs.cmd_wdata,                                  u_regs.cmd_wdata)
`LOCKSTEP_REGISTER(u_regs.cmd_addr,                                   u_regs.cmd_addr)
`LOCKSTEP_REGISTER(u_regs.cmd_strb,                                   u_regs.cmd_strb)
if (!crc_access && u_regs.ack) begin `LOCKSTEP_REGISTER(u_regs.ack_rdata,                       u_regs.ack_rdata) end
`LOCKSTEP_REGISTER(u_regs.shadow_width,                               u_regs.shadow_width)
`LOCKSTEP_REGISTER(u_regs.shadow_height,                              u_regs.shadow_height)
`LOCKSTEP_REGISTER(u_regs.act_width,                                  u_regs.act_width)
`LOCKSTEP_REGISTER(u_regs.act_height,                                 u_regs.act_height)
`LOCKSTEP_REGISTER(u_regs.act_full,                                   u_regs.act_full)
`LOCKSTEP_REGISTER(u_regs.act_bank,                                   u_regs.act_bank)
`LOCKSTEP_REGISTER(u_weight_store.g_byte[0].staged,                   u_weight_store.g_byte[0].staged)
`LOCKSTEP_REGISTER(u_weight_store.g_byte[13].staged,                  u_weight_store.g_byte[13].staged)
`LOCKSTEP_REGISTER(u_weight_store.g_byte[31].staged,                  u_weight_store.g_byte[31].staged)
`LOCKSTEP_REGISTER(u_mac_array.g_lane[0].u_lane.accumulator,          u_mac_array.g_lane[0].u_lane.accumulator)
`LOCKSTEP_REGISTER(u_mac_array.g_lane[43].u_lane.accumulator,         u_mac_array.g_lane[43].u_lane.accumulator)
`LOCKSTEP_REGISTER(u_mac_array.g_lane[44].u_lane.accumulator,         u_mac_array.g_lane[44].u_lane.accumulator)
`LOCKSTEP_REGISTER(u_mac_array.g_lane[55].u_lane.accumulator,         u_mac_array.g_lane[55].u_lane.accumulator)
`LOCKSTEP_REGISTER(u_mac_array.g_lane[1].u_lane.g_split.first_copy,   u_mac_array.g_lane[1].u_lane.g_split.first_copy)
`LOCKSTEP_REGISTER(u_mac_array.g_lane[48].u_lane.g_split.first_copy,  u_mac_array.g_lane[48].u_lane.g_split.first_copy)
// Raster controller, unchanged since release 1.0, with the root gate enables
`LOCKSTEP_REGISTER(u_raster_ctrl.network_hold,                        u_raster_ctrl.network_hold)
`LOCKSTEP_REGISTER(u_raster_ctrl.video_enable,                        u_raster_ctrl.video_enable)
`LOCKSTEP_REGISTER(u_raster_ctrl.network_enable,                      u_raster_ctrl.network_enable)
`LOCKSTEP_REGISTER(u_raster_ctrl.weight_enable,                       u_raster_ctrl.weight_enable)
// Bank gate enables against the release 1.0 condition they stand for. A gate
// that opens more often changes no register behind it, so only its enable
// shows it.
`LOCKSTEP_COMPARE("u_output_store.u_gate_column.enable",
    u_release.u_output_store.write_live & (u_release.u_output_store.act_full ? u_release.u_output_store.res_valid : u_release.u_output_store.base_valid),
    u_output_store.u_gate_column.enable)
`define LOCKSTEP_STAGING(W) \
    `LOCKSTEP_COMPARE(`"u_weight_store.g_word[W].u_gate_staging.enable`", \
        (u_release.u_weight_store.take & (u_release.u_weight_store.wt_word == 3'd``W)) | u_release.u_weight_store.rst, \
        u_weight_store.g_word[W].u_gate_staging.enable)
`LOCKSTEP_STAGING(0)
`LOCKSTEP_STAGING(1)
`LOCKSTEP_STAGING(2)
`LOCKSTEP_STAGING(3)
`LOCKSTEP_STAGING(4)
`LOCKSTEP_STAGING(5)
`LOCKSTEP_STAGING(6)
`LOCKSTEP_STAGING(7)
`undef LOCKSTEP_STAGING
// Gates with new enables. Their banks reload every cycle in release 1.0, so
// only the enable can be compared, against the condition formed from
// release 1.0's phase, split and step registers.
`define LOCKSTEP_GROUP(G, RUN) \
    if (reset_before === 1'b0) begin \
        `LOCKSTEP_COMPARE(`"u_mac_array.g_group[G].u_gate_operand.enable`", \
            |u_release.u_mac_array.phase[RUN:1], u_mac_array.g_group[G].u_gate_operand.enable) \
        `LOCKSTEP_COMPARE(`"u_mac_array.g_group[G].u_gate_pair.enable`", \
            |u_release.u_mac_array.phase[RUN+1:2], u_mac_array.g_group[G].u_gate_pair.enable) \
        `LOCKSTEP_COMPARE(`"u_mac_array.g_group[G].u_gate_accumulate.enable`", \
            |u_release.u_mac_array.phase[RUN+2:3], u_mac_array.g_group[G].u_gate_accumulate.enable) \
    end
// Lanes 0 to 43 run 6 MACs, lanes 44 to 55 run 5
`LOCKSTEP_GROUP(0, 6)
`LOCKSTEP_GROUP(1, 6)
`LOCKSTEP_GROUP(2, 6)
`LOCKSTEP_GROUP(3, 6)
`LOCKSTEP_GROUP(4, 6)
`LOCKSTEP_GROUP(5, 6)
`LOCKSTEP_GROUP(6, 6)
`LOCKSTEP_GROUP(7, 6)
`LOCKSTEP_GROUP(8, 6)
`LOCKSTEP_GROUP(9, 6)
`LOCKSTEP_GROUP(10, 6)
`LOCKSTEP_GROUP(11, 5)
`LOCKSTEP_GROUP(12, 5)
`LOCKSTEP_GROUP(13, 5)
`undef LOCKSTEP_GROUP
`define LOCKSTEP_SPLIT(L) \
    `LOCKSTEP_COMPARE(`"u_mac_array.g_lane[L].u_lane.g_split.u_gate_first.enable`", \
        u_release.u_mac_array.g_lane[L].u_lane.g_split.split_now, \
        u_mac_array.g_lane[L].u_lane.g_split.u_gate_first.enable)
`LOCKSTEP_SPLIT(1)
`LOCKSTEP_SPLIT(4)
`LOCKSTEP_SPLIT(48)
`undef LOCKSTEP_SPLIT
// Output shift, sum_start and the three cycles after it
`define LOCKSTEP_SHIFT(LAYER) \
    if (reset_before === 1'b0) begin \
        `LOCKSTEP_COMPARE(`"u_mac_array.g_layer[LAYER].u_gate_shift.enable`", \
            u_release.u_mac_array.sum_start | (|sum_start_before), \
            u_mac_array.g_layer[LAYER].u_gate_shift.enable) \
    end
`LOCKSTEP_SHIFT(0)
`LOCKSTEP_SHIFT(1)
`LOCKSTEP_SHIFT(2)
`undef LOCKSTEP_SHIFT
`LOCKSTEP_COMPARE("u_requant.u_gate_constant.enable",
    u_release.u_requant.sum_start | (|u_release.u_requant.step[2:0]),
    u_requant.u_gate_constant.enable)
`LOCKSTEP_COMPARE("u_requant.u_gate_value.enable",
    |u_release.u_requant.step[3:0],
    u_requant.u_gate_value.enable)
`LOCKSTEP_COMPARE("u_requant.u_gate_level.enable",
    |u_release.u_requant.step[4:1],
    u_requant.u_gate_level.enable)
`LOCKSTEP_COMPARE("u_requant.u_gate_product.enable",
    |u_release.u_requant.step[5:2],
    u_requant.u_gate_product.enable)
