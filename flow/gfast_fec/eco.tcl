# gfast_fec engineering changes on the frozen design's database
