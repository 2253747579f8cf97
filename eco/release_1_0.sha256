c017cd074a64eae776b1139094caf314a5ab2741d6c92bbd5864d2db34c58717  final.def
