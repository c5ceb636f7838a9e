s/^            sat_a_flag <= (sat_a_flag \&\& !sat_channel_clear\[0\]) || front_sat_a;$/            sat_a_flag <= (sat_a_flag || front_sat_a) \&\& !sat_channel_clear[0];/
