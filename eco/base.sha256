bf4d155a274f928171013e8f88a3c257ef25ee81021910c9f970428a8fbfb30c  mxe_part/final/mxe_part.odb
ac9b386a21cf266f11afbbbec86e60fdfb05d3c274ef39798a64983fadb76081  mxe_part/final/mxe_part.def
9ff8a899ee2b03ddb077b14b852b1028b81cc3507e2074ebcd4e7ff783bedc7e  mxe_top/final/mxe_top.odb
f71280b03cb72fcbefb16d98e045476a63718de1560e961932794e3d988f6eb0  mxe_top/final/mxe_top.def
