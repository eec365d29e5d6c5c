include $(MUD_FLOW)/backend/partition.mk
