bcc4767b4486a0f62f80e8d727e911de5f2a5dccf47c05d9ba01a9402e1411b3  6_final.def
