1.3 osb_top c5c507b08056ae1ae76a30a8c600f1875362e937212e34b1db522120a341b33e
