# The used spare flop of the repeat halt change taken out of scan chain 17:
# count[24] takes its scan input from count[22] again and the flop's SI is
# left open.
/^NETS /     { nets = 1 }
/^END NETS/  { nets = 0 }
nets && /^ *- _00527_ / {
    sub(/\( spare_x10_y08_flop SI \)/, "( u_cycle.count\\[24\\]$_SDFFE_PP0P_ SI )")
}
nets && /^ *- eco_repeat_n / {
    sub(/ \( u_cycle.count\\\[24\\\]\$_SDFFE_PP0P_ SI \)/, "")
}
{ print }
