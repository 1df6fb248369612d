s/head_valid \&\& !walk_busy \&\& !cam_match/head_valid \&\& !cam_match/
