
# revision 3: the router's extraction reads hold up to 4 ps better than the
# sign-off's, so hold repair keeps that much in hand, as the speed grade does
set route_hold_margin 4
