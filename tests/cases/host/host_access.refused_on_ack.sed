s/^    assign refused = hm_req \&\& !hm_ack \&\& core_down;$/    assign refused = hm_req \&\& hm_ack \&\& core_down;/
