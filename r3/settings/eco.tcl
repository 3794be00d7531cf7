
# revision 3: the repair round times the sign-off's extraction and still
# keeps the difference between the two extractions in hand for hold
set eco_hold_margin 4
