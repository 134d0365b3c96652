92ff0edff99e2824d4c02818ab3a0bd2b293f21aed468581af5c864c5644b67c  final.v
134ca3e613e0b409d5e649365b3412448de3b295fd600c0b333694cfedc06947  final.def
8e71a60466a2913af91cde584d5865b23da1629a091c2793fcdd7c3e7016cef9  final.gds
