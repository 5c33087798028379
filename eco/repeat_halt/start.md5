5160f3263ad6eb298e34bb628ae01fba  build/snap_top/final.def
