s/^                    if (scale_write) begin$/                    if (scale_write || band == 0) begin/
