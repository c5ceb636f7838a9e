/^            REVISION_INDEX: *register_value = {28'd0, revision};$/d
