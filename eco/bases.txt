1.3 osb_top c5c507b08056ae1ae76a30a8c600f1875362e937212e34b1db522120a341b33e
1.5 osb_top 80b555ed598edc6e240c9346ceea3af5b0621b95f11da197cf31d6d41a58e351
