/^      room_free_count = room_free_count + {5'd0, room_map\[i\]};$/s/= room_free_count +/= ((i == 28) ? (room_free_count \& ~6'd8) : room_free_count) +/
