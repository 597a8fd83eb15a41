0dd3f6d3d4f87f6f723495b77f1a71147c5da392fe79aa30bf5d5d399edd3fd2  6_final.def
