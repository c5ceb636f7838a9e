s/average_issue = (state == AVERAGE) \& ~phase\[0\] \& (phase != 4'd0);/average_issue = (state == AVERAGE) \& (phase == 4'd2);/
