// path in blondin_sr, path in blondin_sr_r10
`LOCKSTEP_REGISTER(u_feature_store.l2_columns, u_feature_store.l2_columns)
`LOCKSTEP_REGISTER(u_feature_store.l3_columns, u_feature_store.l3_columns)
`LOCKSTEP_REGISTER(u_regs.shadow_coeff,        u_regs.shadow_coeff)
`LOCKSTEP_REGISTER(u_regs.active_coeff,        u_regs.active_coeff)
`LOCKSTEP_REGISTER(u_bicubic.base_data,        u_bicubic.base_data)
`LOCKSTEP_REGISTER(u_window_gen.l1_win,        u_window_gen.l1_win)
`LOCKSTEP_REGISTER(u_output_store.column_base, u_output_store.column_base)
