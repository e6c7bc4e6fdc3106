1.3 osb_top c5c507b08056ae1ae76a30a8c600f1875362e937212e34b1db522120a341b33e
1.5 osb_top 80b555ed598edc6e240c9346ceea3af5b0621b95f11da197cf31d6d41a58e351
1.5.1 osb_top 1e0216fcb7dea069a6e2bcf3c07be1c5a39a098c84e01ffa2e90f2beb5a4f19b
1.5.2 osb_top ade536f94f717e7960e802848ca825e99caff41fee0342c4273207ae330ebe4e
