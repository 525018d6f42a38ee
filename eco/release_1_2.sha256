8d23255d83345c7afb819f574860642441ed3d18f0b1e7663daf8f8897e5a4f2  build/flow/d2d_module/pnr/13_final.def
27cb2f3bc43e4f11ada959a2fcf38abdc04d7dccfcc3a7ec619558b159c45811  build/flow/pibgorn_d2d/pnr/13_final.def
