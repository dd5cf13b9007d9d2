7a8baf206b9ba58aa83cb94d65f83efeff57c8a606a8e18a22c52889456702b7  final.def
