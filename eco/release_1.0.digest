# routed layout of release 1.0: build/imr/final.def and final.gds of the closure run of commit 3835221,
# whose DEF the release run of commit 4bb91b0 reproduced byte for byte; the GDS digest leaves out its time stamps
def 28eeafef6e3e7883a33100fdf887671dbad35f43ad7d980d05f3020c457d652b
gds-without-time-stamps a34383e620b0070bbbdd4562b2a1d1886ec6f6d85a44d7728277ca0a926c5abd
