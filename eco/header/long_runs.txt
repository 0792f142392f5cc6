+test=header_one
+test=header_one +threshold=3
+test=header_many
+test=header_many +threshold=3
+test=header_window +threshold=3
+test=header_hold
+test=header_hold +threshold=3
+test=header_resets
+test=header_resets +threshold=3
+test=header_no_wait
+test=header_no_wait +threshold=3
+test=header_table +threshold=3
+test=header_stall +threshold=3
+test=header_frame +threshold=3
+test=header_saturation
+test=header_saturation +threshold=3
+test=header_long_packets
+test=header_long_packets +threshold=3
+test=header_pairs
+test=header_pairs +threshold=3
