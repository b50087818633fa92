# The frozen layout, which still holds every banned instance
check = banned
layout = frozen
