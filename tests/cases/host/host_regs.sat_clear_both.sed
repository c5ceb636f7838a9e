s/^            sat_b_flag <= (sat_b_flag \&\& !sat_channel_clear\[1\]) || front_sat_b;$/            sat_b_flag <= (sat_b_flag \&\& !sat_channel_clear[0]) || front_sat_b;/
