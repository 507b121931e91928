/^ *- \(apb_psel\|ing_ready\[3\]\) + NET \(apb_psel\|ing_ready\[3\]\) /{
s/apb_psel/swap/g
s/ing_ready\[3\]/apb_psel/g
s/swap/ing_ready[3]/g
}
