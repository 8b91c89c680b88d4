# routed layout of release 2.1: build/spare/final.def and final.gds of the release run on a clean checkout of commit 2ddb211,
# equal to those of the recorded sign-off run of commit acadaea; the GDS digest leaves out its time stamps
def e70152be4a40322ea7f1133ac5926b14bdafd1f25be8604a4216b3f2eb2d0790
gds-without-time-stamps 9c6cbd2e16962efbecaaab8b788cdc1018a5c8ba2160b1db66a0adf62e7e0696
