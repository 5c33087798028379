110777b985992488f5b7852d22826b44  build/snap_top/final.def
