f1a1ab42d30c4bc3eb13b651c01acf043dcb2a53e4af38cc82de05619550ea3d  final.def
