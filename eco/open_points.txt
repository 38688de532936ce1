# Points of release 1.3's top that ECO 1 leaves open in the equivalence check (make
# equivalence-eco1): the registers that the patch adds, and those whose next value it changes.
u_builder.b3_live[0]
u_builder.b3_live[1]
u_builder.b3_live[2]
u_builder.b3_live[3]
u_builder.gen_source_range[0].window_miss_value
u_builder.gen_source_range[1].window_miss_value
u_builder.gen_source_range[2].window_miss_value
u_builder.gen_source_range[3].window_miss_value
u_builder.gen_source_range[4].window_miss_value
u_builder.gen_source_range[5].window_miss_value
u_builder.gen_source_range[6].window_miss_value
u_builder.gen_source_range[7].window_miss_value
u_builder.gen_source_range[8].window_miss_value
u_builder.gen_source_range[9].window_miss_value
u_builder.gen_source_range[10].window_miss_value
u_builder.gen_source_range[11].window_miss_value
u_builder.gen_source_range[12].window_miss_value
u_builder.gen_source_range[13].window_miss_value
u_builder.gen_source_range[14].window_miss_value
u_builder.gen_source_range[15].window_miss_value
u_builder.source_live
u_builder.source_path
u_registers.core_irq
u_registers.irq_enable[6]
u_registers.status[6]
u_registers.top_read_data[0]
u_registers.top_read_data[1]
u_registers.top_read_data[2]
u_registers.top_read_data[3]
u_registers.top_read_data[4]
u_registers.top_read_data[5]
u_registers.top_read_data[6]
u_registers.top_read_data[7]
u_registers.top_read_data[8]
u_registers.top_read_data[9]
u_registers.top_read_data[10]
u_registers.top_read_data[11]
u_registers.top_read_data[12]
u_registers.top_read_data[13]
u_registers.top_read_data[14]
u_registers.top_read_data[15]
u_registers.window_miss_seen[0]
u_registers.window_miss_seen[1]
u_registers.window_miss_seen[2]
u_registers.window_miss_seen[3]
u_registers.window_miss_seen[4]
u_registers.window_miss_seen[5]
u_registers.window_miss_seen[6]
u_registers.window_miss_seen[7]
u_registers.window_miss_seen[8]
u_registers.window_miss_seen[9]
u_registers.window_miss_seen[10]
u_registers.window_miss_seen[11]
u_registers.window_miss_seen[12]
u_registers.window_miss_seen[13]
u_registers.window_miss_seen[14]
u_registers.window_miss_seen[15]
