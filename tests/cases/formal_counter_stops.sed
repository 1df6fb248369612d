s/value <= value + 32'(event_count\[i\]);/value <= (value > 32'hffff_fffb) ? value : value + 32'(event_count[i]);/
