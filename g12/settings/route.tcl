
# speed grade: the router's extraction reads hold up to 4 ps better than the
# sign-off's, so hold repair keeps that much in hand
set route_hold_margin 4
