# eco1_g_123, an OR-AND of the new read multiplexer ahead of top_read_data[3], made an AND-OR of the same pins
s/^ OA332x1_ASAP7_75t_R eco1_g_123 (/ AO332x1_ASAP7_75t_R eco1_g_123 (/
