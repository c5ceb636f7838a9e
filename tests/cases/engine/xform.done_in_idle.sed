s/^                IDLE: begin$/                IDLE: begin\n                    done <= host_phase;/
